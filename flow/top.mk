# tau_top: partition abstract, scan, floorplan, power grid and placement

TOP := $(BUILD)/tau_top
TOP_SETUP := $(FLOW_SETUP) flow/top/setup.tcl
TOP_SDC := constraints/tau_top_func.sdc

# The partition enters the top through its hand-off views, written from the routed partition. To start the
# top before that, PARTITION_STAGE=place takes an abstract and timing models of the placed partition instead.
PARTITION_STAGE ?= route
ABSTRACT_CORNERS := ss tt ff

ifeq ($(PARTITION_STAGE),place)
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE ?= $(PART)/7_place.odb
ABSTRACT_INPUTS := flow/top/abstract.tcl $(FLOW_SETUP) $(PART_SDC) $(ABSTRACT_SOURCE)

run_abstract = LEVEL=bank_partition ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT) \
  $(OPENROAD) -no_init -exit -log $(ABSTRACT)/$(1).log flow/top/abstract.tcl > /dev/null \
  || { tail -20 $(ABSTRACT)/$(1).log; exit 1; }

$(ABSTRACT)/bank_partition.lef: $(call stamp,$(ABSTRACT_INPUTS))
	@mkdir -p $(@D)
	ABSTRACT_VIEW=lef CORNERS=ss $(call run_abstract,lef)

# one session a corner
$(ABSTRACT)/bank_partition_%.lib: $(call stamp,$(ABSTRACT_INPUTS))
	@mkdir -p $(@D)
	ABSTRACT_VIEW=lib CORNERS=$* $(call run_abstract,lib_$*)
else
ABSTRACT := $(VIEWS)
ABSTRACT_SOURCE ?= $(PART)/final.odb
endif

ABSTRACT_VIEWS := $(ABSTRACT)/bank_partition.lef $(ABSTRACT_CORNERS:%=$(ABSTRACT)/bank_partition_%.lib)

# top stages, one database each
run_top = LEVEL=tau_top ABSTRACT_DIR=$(ABSTRACT) $(OPENROAD) -no_init -exit -log $(TOP)/$(1).log flow/top/$(2).tcl > /dev/null \
  || { tail -20 $(TOP)/$(1).log; exit 1; }

$(TOP)/2_scan.odb: $(call stamp,flow/top/scan.tcl $(TOP_SETUP) $(TOP)/synth.v $(ABSTRACT)/bank_partition.lef)
	$(call run_top,2_scan,scan)

$(TOP)/3_floorplan.odb: $(call stamp,flow/top/floorplan.tcl $(TOP_SETUP) $(TOP)/2_scan.odb $(ABSTRACT_VIEWS))
	$(call run_top,3_floorplan,floorplan)

$(TOP)/4_pdn.odb: $(call stamp,flow/top/pdn.tcl $(TOP_SETUP) $(TOP)/3_floorplan.odb)
	$(call run_top,4_pdn,pdn)

$(TOP)/5_global_place.odb: $(call stamp,flow/top/global_place.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/4_pdn.odb)
	$(call run_top,5_global_place,global_place)

$(TOP)/6_scan_chains.odb: $(call stamp,flow/top/scan_chains.tcl $(TOP_SETUP) $(TOP)/5_global_place.odb)
	$(call run_top,6_scan_chains,scan_chains)

$(TOP)/7_place.odb: $(call stamp,flow/top/place.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/6_scan_chains.odb)
	$(call run_top,7_place,place)

# run record of the placed top: a picture drawn offscreen and the placement summary
runs/tau_top_place.png: $(call stamp,flow/top/image.tcl $(TOP)/7_place.odb)
	LEVEL=tau_top ABSTRACT_DIR=$(ABSTRACT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit -log $(TOP)/image.log \
	  flow/top/image.tcl > /dev/null || { tail -20 $(TOP)/image.log; exit 1; }

runs/tau_top_place.txt: $(call stamp,$(TOP)/7_place.odb)
	{ echo "# written by make top-record from $(TOP)/7_place_summary.txt"; cat $(TOP)/7_place_summary.txt; } > $@

top-abstract: $(ABSTRACT_VIEWS)
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-pdn: $(TOP)/4_pdn.odb
top-global_place: $(TOP)/5_global_place.odb
top-scan_chains: $(TOP)/6_scan_chains.odb
top-place: $(TOP)/7_place.odb
top-record: runs/tau_top_place.png runs/tau_top_place.txt

.PHONY: top-abstract top-scan top-floorplan top-pdn top-global_place top-scan_chains top-place top-record
