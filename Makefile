# Arrowroot-TAU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad

export THREADS FLOW_HOME
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

all: synth-tau_top partition-place

# Content stamps: a stage depends on the stamps of its inputs, and a stamp is
# rewritten only when the file's content changes, so a regenerated but equal
# input reruns nothing.
STAMPS := $(BUILD)/stamp
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# run-time copies of the platform's gzipped Liberty files
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_FAMILIES := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120
LIB_CORNERS := LVT_SS LVT_TT LVT_FF SLVT_SS SLVT_TT SLVT_FF
UNPACKED_LIBS := $(foreach corner,$(LIB_CORNERS),\
  $(patsubst %,$(BUILD)/lib/asap7sc7p5t_%.lib,$(subst %,$(corner),$(LIB_FAMILIES))))

$(BUILD)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.$$$$.tmp && mv $@.$$$$.tmp $@

libs: $(UNPACKED_LIBS)

# RTL by level
PARTITION_RTL := rtl/tau_pkg.sv $(filter-out rtl/tau_%,$(wildcard rtl/*.sv))
TOP_RTL := rtl/tau_pkg.sv $(filter-out rtl/tau_pkg.sv,$(wildcard rtl/*.sv))
FLOW_SETUP := flow/setup.tcl

# synthesis
SYNTH_INPUTS := flow/synth.tcl flow/abc_delay.script $(FLOW_SETUP)

$(BUILD)/bank_partition/synth.v: $(call stamp,$(PARTITION_RTL) $(SYNTH_INPUTS)) | libs
	@mkdir -p $(@D)
	LEVEL=bank_partition RTL_FILES="$(PARTITION_RTL)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/tau_top/synth.v: $(call stamp,$(TOP_RTL) $(SYNTH_INPUTS)) | libs
	@mkdir -p $(@D)
	LEVEL=tau_top RTL_FILES="$(TOP_RTL)" BLACK_BOXES=bank_partition \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

synth-bank_partition: $(BUILD)/bank_partition/synth.v
synth-tau_top: $(BUILD)/tau_top/synth.v

# bank partition, one database per stage
PART := $(BUILD)/bank_partition
PART_SDC := constraints/bank_partition_func.sdc
run_partition = LEVEL=bank_partition $(OPENROAD) -no_init -exit -log $(PART)/$(1).log \
  flow/partition/$(2).tcl > /dev/null || { tail -20 $(PART)/$(1).log; exit 1; }

$(PART)/2_scan.odb: $(call stamp,flow/partition/scan.tcl $(FLOW_SETUP) $(PART)/synth.v)
	$(call run_partition,2_scan,scan)

$(PART)/3_floorplan.odb: $(call stamp,flow/partition/floorplan.tcl $(FLOW_SETUP) $(PART)/2_scan.odb)
	$(call run_partition,3_floorplan,floorplan)

$(PART)/4_pdn.odb: $(call stamp,flow/partition/pdn.tcl $(FLOW_SETUP) $(PART)/3_floorplan.odb)
	$(call run_partition,4_pdn,pdn)

$(PART)/5_global_place.odb: $(call stamp,flow/partition/global_place.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/4_pdn.odb)
	$(call run_partition,5_global_place,global_place)

$(PART)/6_scan_chains.odb: $(call stamp,flow/partition/scan_chains.tcl $(FLOW_SETUP) $(PART)/5_global_place.odb)
	$(call run_partition,6_scan_chains,scan_chains)

$(PART)/7_place.odb: $(call stamp,flow/partition/place.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/6_scan_chains.odb)
	$(call run_partition,7_place,place)

$(PART)/8_cts.odb: $(call stamp,flow/partition/cts.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/7_place.odb)
	$(call run_partition,8_cts,cts)

$(PART)/9_global_route.odb: $(call stamp,flow/partition/global_route.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/8_cts.odb)
	$(call run_partition,9_global_route,global_route)

# Detailed routing takes most of the run: THREADS=8 halves it. PARTITION_DROUTE_END_ITER bounds the
# router's iterations, counted from zero (empty: the router's own bound of 64).
PARTITION_DROUTE_END_ITER ?= 20
$(PART)/9_route.odb $(PART)/9_route.def $(PART)/9_route.spef &: \
  $(call stamp,flow/partition/route.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/9_global_route.odb)
	DROUTE_END_ITER=$(PARTITION_DROUTE_END_ITER) $(call run_partition,9_route,route)

# The final database is the post-route ECO's second round (flow/eco.mk), or with PARTITION_ECO = 0 the routed
# one.
PARTITION_ECO ?= 1
PARTITION_FINAL_SOURCE := $(if $(filter 1,$(PARTITION_ECO)),11_eco,9_route)
$(PART)/final.odb $(PART)/final.def $(PART)/final.spef &: \
  $(call stamp,$(PART)/$(PARTITION_FINAL_SOURCE).odb $(PART)/$(PARTITION_FINAL_SOURCE).def $(PART)/$(PARTITION_FINAL_SOURCE).spef)
	for kind in odb def spef; do cp $(PART)/$(PARTITION_FINAL_SOURCE).$$kind $(PART)/final.$$kind.tmp && \
	  mv $(PART)/final.$$kind.tmp $(PART)/final.$$kind || exit 1; done

$(PART)/final.gds: $(call stamp,flow/partition/gds.py $(PART)/final.def)
	LEVEL=bank_partition klayout -zz -r flow/partition/gds.py > $(PART)/gds.log 2>&1 \
	  || { tail -20 $(PART)/gds.log; exit 1; }

# hand-off views, each timing model in a session of its own
VIEWS := $(PART)/views
VIEW_CORNERS := ss tt ff
VIEW_INPUTS := flow/partition/views.tcl $(FLOW_SETUP) $(PART_SDC) $(PART)/final.odb
run_view = LEVEL=bank_partition VIEW=$(1) CORNERS=$(2) $(OPENROAD) -no_init -exit \
  -log $(VIEWS)/$(3).log flow/partition/views.tcl > /dev/null || { tail -20 $(VIEWS)/$(3).log; exit 1; }

$(VIEWS)/bank_partition.lef: $(call stamp,$(VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_view,lef,ss,lef)

# PARTITION_VIEW_INPUT_SLEW (ps, empty by default) gives every input pin of the timing models that slew limit
# (flow/model_limits.tcl). Like the other make settings it is no stamp: a changed value needs the models made
# again (remove them).
PARTITION_VIEW_INPUT_SLEW ?=
$(VIEWS)/bank_partition_%.lib: $(call stamp,$(VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_view,lib,$*,lib_$*)
	$(if $(PARTITION_VIEW_INPUT_SLEW),LIB_FILE=$@ LIMIT=$(PARTITION_VIEW_INPUT_SLEW) $(OPENROAD) -no_init -exit \
	  -log $(VIEWS)/lib_$*_limits.log flow/model_limits.tcl > /dev/null || { tail -20 $(VIEWS)/lib_$*_limits.log; exit 1; })

$(VIEWS)/bank_partition.v $(VIEWS)/bank_partition.spef $(VIEWS)/bank_partition.sdc &: $(call stamp,$(VIEW_INPUTS))
	@mkdir -p $(@D)
	$(call run_view,netlist,ss,netlist)

PARTITION_VIEWS := $(VIEWS)/bank_partition.lef $(VIEW_CORNERS:%=$(VIEWS)/bank_partition_%.lib) \
  $(VIEWS)/bank_partition.v $(VIEWS)/bank_partition.spef $(VIEWS)/bank_partition.sdc

partition-scan: $(PART)/2_scan.odb
partition-floorplan: $(PART)/3_floorplan.odb
partition-pdn: $(PART)/4_pdn.odb
partition-global_place: $(PART)/5_global_place.odb
partition-scan_chains: $(PART)/6_scan_chains.odb
partition-place: $(PART)/7_place.odb
partition-cts: $(PART)/8_cts.odb
partition-global_route: $(PART)/9_global_route.odb
partition-route: $(PART)/9_route.odb
partition-final-db: $(PART)/final.odb
partition-gds: $(PART)/final.gds
partition-views: $(PARTITION_VIEWS)
partition-final: partition-cts partition-global_route partition-route partition-final-db partition-gds partition-views

# Pictures for the run records. Qt draws them off screen, with no display.
runs/bank_partition_place.png: $(call stamp,flow/partition/image.tcl $(PART)/7_place.odb)
	QT_QPA_PLATFORM=offscreen LEVEL=bank_partition IMAGE_STAGE=place $(OPENROAD) -no_init -exit \
	  -log $(PART)/image.log flow/partition/image.tcl > /dev/null

runs/bank_partition_route.png: $(call stamp,flow/partition/image.tcl $(PART)/final.odb)
	QT_QPA_PLATFORM=offscreen LEVEL=bank_partition IMAGE_STAGE=route $(OPENROAD) -no_init -exit \
	  -log $(PART)/image_route.log flow/partition/image.tcl > /dev/null

partition-image: runs/bank_partition_place.png
partition-route-image: runs/bank_partition_route.png

# Floorplan targets of one level: by default the placed partition (with its scan chains), or with LEVEL=tau_top
# the final top. CHECK_ODB points the check at another database, such as an earlier stage.
LEVEL ?= bank_partition
FLOORPLAN_CHECK_bank_partition := flow/check_floorplan.tcl
FLOORPLAN_CHECK_tau_top := flow/top/check_floorplan.tcl
CHECK_ODB ?= $(if $(filter tau_top,$(LEVEL)),$(BUILD)/tau_top/final.odb,$(PART)/7_place.odb)
FLOORPLAN_DIR := $(BUILD)/$(LEVEL)

check-floorplan: $(CHECK_ODB)
	@test -n "$(FLOORPLAN_CHECK_$(LEVEL))" || { echo "FLOORPLAN CHECK FAIL: no check for LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(FLOORPLAN_DIR)
	LEVEL=$(LEVEL) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit \
	  -log $(FLOORPLAN_DIR)/check_floorplan.log $(FLOORPLAN_CHECK_$(LEVEL))

# The floorplan check on a bad input, a spoiled copy of the database that must fail on every spoiled target.
# In the partition: bank 2's macro moved off the west edge, bank 0's turned and a net given an M6 wire. In the
# top: the outline widened, the northern partitions moved north past the channel limit, u_part2 unmirrored, a
# queue macro turned, the AHB ports moved north, the routing layers raised to M8 with a signal wire there, and a
# signal wire on M5 inside u_part0 (tests/floorplan/bad_top_floorplan.tcl).
ifeq ($(LEVEL),tau_top)
check-floorplan-fails: $(CHECK_ODB)
	@mkdir -p $(FLOORPLAN_DIR)
	LEVEL=tau_top CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(FLOORPLAN_DIR)/check_bad_floorplan.odb $(OPENROAD) -no_init -exit \
	  -log $(FLOORPLAN_DIR)/bad_floorplan.log tests/floorplan/bad_top_floorplan.tcl > /dev/null
	@if LEVEL=tau_top CHECK_ODB=$(FLOORPLAN_DIR)/check_bad_floorplan.odb $(OPENROAD) -no_init -exit \
	  -log $(FLOORPLAN_DIR)/check_bad_floorplan.log $(FLOORPLAN_CHECK_tau_top) > /dev/null; then \
	  echo "FLOORPLAN CHECK DID NOT FAIL ON A BAD INPUT"; exit 1; fi
	@grep "FLW-0180" $(FLOORPLAN_DIR)/check_bad_floorplan.log
	@log=$(FLOORPLAN_DIR)/check_bad_floorplan.log; status=0; \
	  for miss in "outline .* is 1\.2[0-9]*:1, not 1\.2:1" "channel between u_part0 and u_part1 is .* limit" \
	    "u_part2 (R0) has .* pins away from its edges" "faces its pins .* to the back of" \
	    "ahb_hsel is on the north edge, not the south edge" "the database routes signals up to M8" \
	    "routed above M7" "routed on M5 or below inside a partition"; do \
	    grep -q -- "$$miss" $$log || { echo "FLOORPLAN CHECK MISSED: $$miss"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] && echo "FLOORPLAN CHECK FAILS ON A BAD INPUT, AS IT SHOULD" \
	  || { echo "FLOORPLAN CHECK FAILED, BUT NOT ON EVERY SPOILED TARGET"; exit 1; }
else
check-floorplan-fails: $(CHECK_ODB)
	LEVEL=bank_partition CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(PART)/check_bad_floorplan.odb $(OPENROAD) -no_init -exit \
	  -log $(PART)/bad_floorplan.log tests/floorplan/bad_floorplan.tcl > /dev/null
	@if LEVEL=bank_partition CHECK_ODB=$(PART)/check_bad_floorplan.odb $(OPENROAD) -no_init -exit \
	  -log $(PART)/check_bad_floorplan.log flow/check_floorplan.tcl > /dev/null; then \
	  echo "FLOORPLAN CHECK DID NOT FAIL ON A BAD INPUT"; exit 1; fi
	@grep "FLW-0050" $(PART)/check_bad_floorplan.log
	@grep -q "bank 2's macro is not against the west edge" $(PART)/check_bad_floorplan.log \
	  && grep -q "u_bank0.*is R0" $(PART)/check_bad_floorplan.log \
	  && grep -q "is routed above M5" $(PART)/check_bad_floorplan.log \
	  && echo "FLOORPLAN CHECK FAILS ON A BAD INPUT, AS IT SHOULD" \
	  || { echo "FLOORPLAN CHECK FAILED, BUT NOT ON THE SPOILED MACROS"; exit 1; }
endif

# CI: the partition through global placement and scan stitching, with its
# constraints, macros and supplies checked
ci-partition: $(PART)/6_scan_chains.odb
	for mode in func shift; do \
	  MODE=$$mode LEVEL=bank_partition $(OPENROAD) -no_init -exit \
	    -log $(PART)/ci_checks_$$mode.log flow/partition/ci_checks.tcl > /dev/null \
	    || { tail -20 $(PART)/ci_checks_$$mode.log; exit 1; }; \
	done
	$(MAKE) check-floorplan CHECK_ODB=$(PART)/6_scan_chains.odb

# top level, from the partition's views
include flow/top.mk

# post-route ECO at both levels
include flow/eco.mk

# the project's own checks: four-state simulation, scan shift, Vt share
include flow/checks.mk

# hand-off views and pin order
include flow/handoff.mk

# protocol models, outside CI (about five minutes)
model:
	$(MAKE) -C proto model

.PHONY: all libs synth-bank_partition synth-tau_top partition-scan partition-floorplan \
  partition-pdn partition-global_place partition-scan_chains partition-place partition-image \
  partition-cts partition-route partition-final-db partition-gds partition-views partition-final partition-route-image \
  check-floorplan check-floorplan-fails ci-partition model

# continuous integration, as .ci/run calls it
ci:
	flow/ci.sh

.PHONY: ci

# Sign-off from a clean checkout: the partition to GDS and views, its sign-off run, the top to GDS and its
# sign-off run, then the project's own checks on the final databases and the two runs' exports. These are the
# four-state simulation, the floorplan check of each level, flat timing with the partition's model against
# it, the partition's model against the partition, the partition's budgets against the top, the top's static
# drop with each partition's current along its straps, and scan shift and SLVT share at each level. It takes
# hours; every failure is listed in signoff/pending and is the next work. The make carries on past a failed
# level so that every check runs, and a check whose input is missing fails. Two jobs run side by side, each
# with THREADS threads: the top is placed against the placed partition's abstract while the partition routes,
# and the partition's sign-off run goes with the top's clock tree and routing. The top's own sign-off run,
# alone, takes SIGNOFF_JOBS jobs.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CHECKS := check-four-state check-floorplan check-flat-timing check-timing-model check-budgets check-top-ir \
  check-scan-bank_partition check-scan-tau_top check-vt-bank_partition check-vt-tau_top
FINAL_CHECK_VARS := LEVEL=bank_partition CHECK_ODB=$(PART)/final.odb \
  SCAN_PART_ODB=$(PART)/final.odb SCAN_TOP_ODB=$(TOP)/final.odb \
  VT_ODB_bank_partition=$(PART)/final.odb VT_ODB_tau_top=$(TOP)/final.odb VT_PART_ODB=$(PART)/final.odb \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/tau_top FLAT_PART_OUT=$(SIGNOFF_OUT)/bank_partition FLAT_PART_VIEWS=$(VIEWS) \
  MODEL_CHECK_VIEWS=$(VIEWS) MODEL_CHECK_PART_OUT=$(SIGNOFF_OUT)/bank_partition \
  BUDGET_TOP_OUT=$(SIGNOFF_OUT)/tau_top BUDGET_PART_OUT=$(SIGNOFF_OUT)/bank_partition
TOP_FINAL_CHECK_VARS := LEVEL=tau_top CHECK_ODB=$(TOP)/final.odb

SIGNOFF_JOBS ?= 14
signoff:
	status=0; \
	$(MAKE) -j 2 partition-final top-place || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/bank_partition.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/bank_partition \
	  > $(SIGNOFF_OUT)/bank_partition.log 2>&1 & partition_run=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$partition_run || status=1; tail -5 $(SIGNOFF_OUT)/bank_partition.log; \
	signoff run signoff/tau_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tau_top || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check $(FINAL_CHECK_VARS) || status=1; done; \
	$(MAKE) check-floorplan $(TOP_FINAL_CHECK_VARS) || status=1; \
	exit $$status

.PHONY: signoff
