# tau_top: partition abstract, scan, floorplan, power grid, placement, clock trees, routing, GDS and views

TOP := $(BUILD)/tau_top
TOP_SETUP := $(FLOW_SETUP) flow/top/setup.tcl
TOP_SDC := constraints/tau_top_func.sdc

# The top is placed against an abstract and timing models of the placed partition, so that it can start
# before the partition is routed: the abstract blocks M1 to M4 over the whole partition (the top blocks M5
# itself) and has the routed partition's pins, which its floorplan fixes. From the clock tree on, the top reads
# the routed partition's hand-off views, and the clock tree stage stops if their pins differ from the database's.
ABSTRACT_CORNERS := ss tt ff
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE := $(PART)/7_place.odb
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

ABSTRACT_VIEWS := $(ABSTRACT)/bank_partition.lef $(ABSTRACT_CORNERS:%=$(ABSTRACT)/bank_partition_%.lib)

# top stages, one database each. Every stage up to placement reads the abstract's timing models
# (read_top_stage), so each depends on them.
run_top = LEVEL=tau_top ABSTRACT_DIR=$(ABSTRACT) $(OPENROAD) -no_init -exit -log $(TOP)/$(1).log flow/top/$(2).tcl > /dev/null \
  || { tail -20 $(TOP)/$(1).log; exit 1; }

$(TOP)/2_scan.odb: $(call stamp,flow/top/scan.tcl $(TOP_SETUP) $(TOP)/synth.v $(ABSTRACT)/bank_partition.lef)
	$(call run_top,2_scan,scan)

$(TOP)/3_floorplan.odb: $(call stamp,flow/top/floorplan.tcl $(TOP_SETUP) $(TOP)/2_scan.odb $(ABSTRACT_VIEWS))
	$(call run_top,3_floorplan,floorplan)

$(TOP)/4_pdn.odb: $(call stamp,flow/top/pdn.tcl flow/top/grid_check.tcl $(TOP_SETUP) $(TOP)/3_floorplan.odb $(ABSTRACT_VIEWS))
	$(call run_top,4_pdn,pdn)

$(TOP)/5_global_place.odb: $(call stamp,flow/top/global_place.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/4_pdn.odb $(ABSTRACT_VIEWS))
	$(call run_top,5_global_place,global_place)

$(TOP)/6_scan_chains.odb: $(call stamp,flow/top/scan_chains.tcl $(TOP_SETUP) $(TOP)/5_global_place.odb $(ABSTRACT_VIEWS))
	$(call run_top,6_scan_chains,scan_chains)

$(TOP)/7_place.odb: $(call stamp,flow/top/place.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/6_scan_chains.odb $(ABSTRACT_VIEWS))
	$(call run_top,7_place,place)

# Sign-off's supply feed points follow the grid's M9 straps. The file is committed, since every sign-off
# configuration must read without a build; this rule rewrites it when the grid moves.
signoff/tau_top.bumps.toml: $(call stamp,flow/top/bumps.tcl $(TOP_SETUP) $(TOP)/4_pdn.odb)
	LEVEL=tau_top ABSTRACT_DIR=$(ABSTRACT) BUMPS_FILE=$@ $(OPENROAD) -no_init -exit -log $(TOP)/bumps.log \
	  flow/top/bumps.tcl > /dev/null || { tail -20 $(TOP)/bumps.log; exit 1; }

# clock trees and routing, with the routed partition's views
run_top_routed = LEVEL=tau_top ABSTRACT_DIR=$(VIEWS) $(OPENROAD) -no_init -exit -log $(TOP)/$(1).log \
  flow/top/$(2).tcl > /dev/null || { tail -20 $(TOP)/$(1).log; exit 1; }

$(TOP)/8_cts.odb: $(call stamp,flow/top/cts.tcl flow/top/legalize.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/7_place.odb $(PARTITION_VIEWS))
	$(call run_top_routed,8_cts,cts)

# TOP_GRT_REPAIR = 1 repairs timing at global route. It is slow while the route has overflow (a run was still in
# repair_design 45 minutes after the route). Since the partitions' stacks hold 8 rows of cuts the route ends
# without overflow, and the stage with repair took 28 minutes (4 threads): setup at SS from -241.9 to -103.5 ps,
# hold from -34.5 to -3.2 ps, still without overflow. On the next run setup went from -270.1 to -299.2 ps, the
# hold repair and legalization undoing the setup repair, with hold met (runs/partition_operand_register.rst).
TOP_GRT_REPAIR ?= 1
$(TOP)/9_global_route.odb: $(call stamp,flow/top/global_route.tcl flow/top/legalize.tcl flow/model_limits.tcl flow/top/layer_rc.tcl \
  $(TOP_SETUP) $(TOP_SDC) $(TOP)/8_cts.odb)
	REPAIR=$(TOP_GRT_REPAIR) $(call run_top_routed,9_global_route,global_route)

# The layer RC of the estimate from global route on (flow/top/layer_rc.tcl) is fitted to a routed top's
# extraction. make top-layer-rc writes a new fit from this build's global route and route to
# $(TOP)/layer_rc/layer_rc.tcl; the committed file is a copy of one such fit, whose header names its build.
TOP_LAYER_RC := $(TOP)/layer_rc
run_layer_rc_data = LEVEL=tau_top ABSTRACT_DIR=$(VIEWS) CORNERS=ss RC_SOURCE=$(1) RC_ODB=$(2) RC_SPEF=$(3) \
  RC_CSV=$(TOP_LAYER_RC)/$(1).csv $(OPENROAD) -no_init -exit -log $(TOP_LAYER_RC)/$(1).log flow/top/layer_rc_data.tcl \
  > /dev/null || { tail -20 $(TOP_LAYER_RC)/$(1).log; exit 1; }
$(TOP_LAYER_RC)/layer_rc.tcl: $(call stamp,flow/top/layer_rc_data.tcl flow/top/fit_layer_rc.py $(TOP_SETUP) \
  $(TOP_SDC) $(TOP)/9_global_route.odb $(TOP)/9_route.odb $(TOP)/9_route.spef)
	@mkdir -p $(@D)
	$(call run_layer_rc_data,estimate,$(TOP)/9_global_route.odb,)
	$(call run_layer_rc_data,extraction,$(TOP)/9_route.odb,$(TOP)/9_route.spef)
	python3 flow/top/fit_layer_rc.py $(TOP_LAYER_RC)/estimate.csv $(TOP_LAYER_RC)/extraction.csv $@ \
	  "the build of commit $$(git rev-parse --short HEAD)" > $(TOP_LAYER_RC)/fit.log
top-layer-rc: $(TOP_LAYER_RC)/layer_rc.tcl

# TOP_DROUTE_END_ITER bounds the detailed router's iterations, counted from zero (empty: the router's own
# bound). The first top run on the closure flow stopped after two, at 10,012 markers from 37,389 after the
# first, most of them end-of-line and spacing rules on M2 to M4 in the spine, which later iterations repair.
TOP_DROUTE_END_ITER ?= 15
$(TOP)/9_route.odb $(TOP)/9_route.def $(TOP)/9_route.spef $(TOP)/9_route_drc.rpt &: \
  $(call stamp,flow/top/route.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/9_global_route.odb)
	DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(call run_top_routed,9_route,route)

# Markers that the route leaves are repaired on the routed database (flow/top/route_fix.tcl): their nets, and in
# a second round the nets of the cells next to markers that came back, lose their wires and are routed again.
# With no marker the stage only writes the database again with its parasitics.
TOP_FIX_ROUNDS ?= 2
TOP_FIX_DROUTE_END_ITER ?= 10
$(TOP)/9_route_fix.odb $(TOP)/9_route_fix.def $(TOP)/9_route_fix.spef &: \
  $(call stamp,flow/top/route_fix.tcl flow/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/9_route.odb $(TOP)/9_route_drc.rpt)
	FIX_SOURCE=$(TOP)/9_route.odb FIX_DRC=$(TOP)/9_route_drc.rpt FIX_OUTPUT=$(TOP)/9_route_fix \
	  FIX_ROUNDS=$(TOP_FIX_ROUNDS) DROUTE_END_ITER=$(TOP_FIX_DROUTE_END_ITER) $(call run_top_routed,9_route_fix,route_fix)

# The final database is the post-route ECO's (flow/eco.mk), or with TOP_ECO = 0 the route's after the marker
# repair. The ECO keeps every wire: it takes cells to SLVT and puts hold cells at the endpoints' own pins, so that
# only short nets are routed again. ECOs that repaired with repair_timing and routed the changed nets again
# (runs/top_eco.rst, runs/top_hold_eco.rst) stopped on pins without access point (DRT-1231), ended with router
# markers on the feedthrough's input nets, or lost setup where the incremental global route detoured changed nets.
TOP_ECO ?= 1
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_ECO)),10_eco,9_route_fix)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef &: \
  $(call stamp,$(TOP)/$(TOP_FINAL_SOURCE).odb $(TOP)/$(TOP_FINAL_SOURCE).def $(TOP)/$(TOP_FINAL_SOURCE).spef)
	for kind in odb def spef; do cp $(TOP)/$(TOP_FINAL_SOURCE).$$kind $(TOP)/final.$$kind.tmp && \
	  mv $(TOP)/final.$$kind.tmp $(TOP)/final.$$kind || exit 1; done

# antenna check of the routed top, beside the GDS
$(TOP)/antennas.rpt: $(call stamp,flow/top/antennas.tcl $(TOP_SETUP) $(TOP)/final.odb)
	$(call run_top_routed,antennas,antennas)

$(TOP)/final.gds: $(call stamp,flow/top/gds.py $(TOP)/final.def $(PART)/final.gds $(ABSTRACT)/bank_partition.lef)
	klayout -zz -r flow/top/gds.py > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# hand-off views of the routed top, each timing model in a session of its own
TOP_VIEWS_DIR := $(TOP)/views
TOP_VIEW_INPUTS := flow/top/views.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/final.odb $(PARTITION_VIEWS)
run_top_view = LEVEL=tau_top ABSTRACT_DIR=$(VIEWS) VIEW=$(1) CORNERS=$(2) $(OPENROAD) -no_init -exit \
  -log $(TOP_VIEWS_DIR)/$(3).log flow/top/views.tcl > /dev/null || { tail -20 $(TOP_VIEWS_DIR)/$(3).log; exit 1; }

$(TOP_VIEWS_DIR)/tau_top.lef: $(call stamp,$(TOP_VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_top_view,lef,ss,lef)

$(TOP_VIEWS_DIR)/tau_top_%.lib: $(call stamp,$(TOP_VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_top_view,lib,$*,lib_$*)

$(TOP_VIEWS_DIR)/tau_top.v $(TOP_VIEWS_DIR)/tau_top.spef $(TOP_VIEWS_DIR)/tau_top.sdc &: $(call stamp,$(TOP_VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_top_view,netlist,ss,netlist)

TOP_VIEWS := $(TOP_VIEWS_DIR)/tau_top.lef $(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/tau_top_%.lib) \
  $(TOP_VIEWS_DIR)/tau_top.v $(TOP_VIEWS_DIR)/tau_top.spef $(TOP_VIEWS_DIR)/tau_top.sdc

# run record of the placed top: a picture drawn offscreen and the placement summary
runs/tau_top_place.png: $(call stamp,flow/top/image.tcl $(TOP)/7_place.odb)
	LEVEL=tau_top ABSTRACT_DIR=$(ABSTRACT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit -log $(TOP)/image.log \
	  flow/top/image.tcl > /dev/null || { tail -20 $(TOP)/image.log; exit 1; }

runs/tau_top_route.png: $(call stamp,flow/top/image.tcl $(TOP)/final.odb)
	LEVEL=tau_top ABSTRACT_DIR=$(VIEWS) IMAGE_STAGE=route QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit \
	  -log $(TOP)/image_route.log flow/top/image.tcl > /dev/null || { tail -20 $(TOP)/image_route.log; exit 1; }

runs/tau_top_place.txt: $(call stamp,$(TOP)/7_place.odb)
	{ echo "# written by make top-record from $(TOP)/7_place_summary.txt"; cat $(TOP)/7_place_summary.txt; } > $@

top-abstract: $(ABSTRACT_VIEWS)
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-pdn: $(TOP)/4_pdn.odb
top-global_place: $(TOP)/5_global_place.odb
top-scan_chains: $(TOP)/6_scan_chains.odb
top-place: $(TOP)/7_place.odb
top-cts: $(TOP)/8_cts.odb
top-global_route: $(TOP)/9_global_route.odb
top-route-fix: $(TOP)/9_route_fix.odb
top-route: $(TOP)/9_route.odb
top-final-db: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP_VIEWS)
top-bumps: signoff/tau_top.bumps.toml
top-antennas: $(TOP)/antennas.rpt
top-final: top-bumps top-cts top-global_route top-route top-final-db top-antennas top-gds top-views
top-record: runs/tau_top_place.png runs/tau_top_place.txt
top-route-image: runs/tau_top_route.png

.PHONY: top-final-db top-antennas top-bumps top-abstract top-scan top-floorplan top-pdn top-global_place top-scan_chains top-place top-cts top-global_route top-route \
  top-gds top-views top-final top-record top-route-image top-layer-rc top-route-fix
