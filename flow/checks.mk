# The project's own checks beside sign-off: four-state reset, scan shift, Vt mix

CHECKS := $(BUILD)/checks

# four-state simulation of the RTL in Icarus
CHECK_PACKAGES := rtl/tau_pkg.sv $(filter-out rtl/tau_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
FOUR_STATE_RTL ?= $(CHECK_PACKAGES) $(filter-out $(CHECK_PACKAGES),$(sort $(wildcard rtl/*.sv))) \
  model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_L.v

check-four-state:
	@mkdir -p $(CHECKS)/four_state
	@iverilog -g2012 -s four_state_tb -o $(CHECKS)/four_state/four_state.vvp $(FOUR_STATE_RTL) \
	  tests/four_state/four_state_tb.sv > $(CHECKS)/four_state/iverilog.log 2>&1 \
	  || { grep -i error $(CHECKS)/four_state/iverilog.log | head -5; \
	       echo "FOUR-STATE FAIL: Icarus could not build the bench"; exit 1; }
	@vvp -n $(CHECKS)/four_state/four_state.vvp > $(CHECKS)/four_state/four_state.log 2>&1; \
	  status=$$?; grep -v '$$finish called\|^FATAL\|^ *Time:' $(CHECKS)/four_state/four_state.log; \
	  [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(CHECKS)/four_state/four_state.log \
	  || { grep -q '^FOUR-STATE FAIL' $(CHECKS)/four_state/four_state.log \
	       || echo "FOUR-STATE FAIL: simulation ended without a result"; exit 1; }

# Scan shift through every chain of the placed netlist, with cell models made
# from the kit's Liberty files
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): tests/scan_shift/cell_models.tcl $(UNPACKED_LIBS)
	@mkdir -p $(@D)
	CELL_MODELS=$@ BUILD_DIR=$(BUILD) $(YOSYS) -q -l $(@D)/cell_models.log -c tests/scan_shift/cell_models.tcl

# By default the placed databases; make signoff gives the final ones. The top's check simulates the partition
# database that it is given beside the top's.
SCAN_PART_ODB ?= $(PART)/7_place.odb
SCAN_TOP_ODB ?= $(BUILD)/tau_top/7_place.odb
SCAN_ODB_bank_partition = $(SCAN_PART_ODB)
SCAN_ODB_tau_top = $(SCAN_TOP_ODB)

check-scan-bank_partition check-scan-tau_top: check-scan-%: $(CELL_MODELS)
	@BUILD_DIR=$(BUILD) OPENROAD=$(OPENROAD) CELL_MODELS=$(CELL_MODELS) PART_ODB=$(SCAN_PART_ODB) SCAN_ODB=$(SCAN_ODB_$*) \
	  tests/scan_shift/scan_shift.sh $*

# SLVT share of the placed cells. The top counts each partition instance with
# the partition's own cells.
VT_ODB_bank_partition ?= $(PART)/7_place.odb
VT_ODB_tau_top ?= $(TOP)/7_place.odb
VT_PART_ODB ?= $(PART)/7_place.odb
VT_BLOCKS_tau_top = bank_partition=$(VT_PART_ODB)

check-vt-bank_partition check-vt-tau_top: check-vt-%:
	@mkdir -p $(CHECKS)
	@LEVEL=$* VT_ODB=$(VT_ODB_$*) VT_BLOCKS="$(VT_BLOCKS_$*)" $(OPENROAD) -no_init -exit -threads 4 \
	  tests/vt_share.tcl > $(CHECKS)/vt_share_$*.log 2>&1; \
	  status=$$?; grep '^VT SHARE\|^[0-9]* x ' $(CHECKS)/vt_share_$*.log; \
	  [ $$status -eq 0 ] && grep -q '^VT SHARE PASS' $(CHECKS)/vt_share_$*.log \
	  || { grep -q '^VT SHARE FAIL' $(CHECKS)/vt_share_$*.log \
	       || echo "VT SHARE FAIL $*: no result (see $(CHECKS)/vt_share_$*.log)"; exit 1; }

.PHONY: check-four-state check-scan-bank_partition check-scan-tau_top check-vt-bank_partition check-vt-tau_top

# Flat timing across both levels, from the sign-off runs' exported netlists and parasitics: every mode and
# corner, one sta session each, FLAT_JOBS at a time. In func mode each session also compares the partition's
# timing model (its hand-off views) with the flat timing at the partition's pins.
FLAT_TOP_OUT ?= $(BUILD)/signoff/tau_top
FLAT_PART_OUT ?= $(BUILD)/signoff/bank_partition
FLAT_PART_VIEWS ?= $(VIEWS)
FLAT_JOBS ?= 3
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))

check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/*.log $(CHECKS)/flat_timing/*.txt
	@for run in $(FLAT_RUNS); do echo $$run; done | xargs -P $(FLAT_JOBS) -I RUN sh -c '\
	  MODE=$${0%_*} CORNER=$${0#*_} TOP_OUT=$(FLAT_TOP_OUT) PART_OUT=$(FLAT_PART_OUT) PART_VIEWS=$(FLAT_PART_VIEWS) \
	    BUILD_DIR=$(BUILD) timeout 3600 sta -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$$0.log 2>&1' RUN; \
	status=0; for run in $(FLAT_RUNS); do \
	  result=$$(grep '^FLAT TIMING' $(CHECKS)/flat_timing/$$run.log); \
	  if [ "$${result#FLAT TIMING PASS}" = "$$result" ]; then \
	    status=1; echo "$${result:-FLAT TIMING FAIL $$run: no result (see $(CHECKS)/flat_timing/$$run.log)}"; \
	  else echo "$$result"; fi; \
	done; \
	for run in $(filter func_%,$(FLAT_RUNS)); do \
	  result=$$(grep '^MODEL VS FLAT' $(CHECKS)/flat_timing/$$run.log); \
	  echo "$${result:-MODEL VS FLAT FAIL $$run: no result (see $(CHECKS)/flat_timing/$$run.log)}"; \
	  case "$$result" in "" | "MODEL VS FLAT FAIL"*) status=1 ;; esac; \
	done; exit $$status

.PHONY: check-flat-timing

# The flat timing check on a bad input: it must fail at SS in functional mode.
check-flat-timing-fails:
	@mkdir -p $(CHECKS)/flat_timing
	@MODE=func CORNER=ss TOP_OUT=$(FLAT_TOP_OUT) PART_OUT=$(FLAT_PART_OUT) PART_VIEWS=$(FLAT_PART_VIEWS) BUILD_DIR=$(BUILD) \
	  EXTRA_SDC=tests/flat_timing/bad_input.sdc timeout 1800 sta -no_init -no_splash -exit \
	  tests/flat_timing/flat_timing.tcl > $(CHECKS)/flat_timing/bad_input.log 2>&1; \
	  grep '^FLAT TIMING' $(CHECKS)/flat_timing/bad_input.log; \
	  grep -q '^FLAT TIMING FAIL func ss: setup' $(CHECKS)/flat_timing/bad_input.log \
	  && echo "FLAT TIMING CHECK FAILS ON A BAD INPUT, AS IT SHOULD" \
	  || { echo "FLAT TIMING CHECK DID NOT FAIL ON A BAD INPUT"; exit 1; }

.PHONY: check-flat-timing-fails

# The model comparison on a bad input: a timing model cut off halfway, which its session can't read, so the
# comparison must fail at SS in functional mode.
check-model-vs-flat-fails:
	@mkdir -p $(CHECKS)/flat_timing/bad_views
	@head -c 300000 $(FLAT_PART_VIEWS)/bank_partition_ss.lib > $(CHECKS)/flat_timing/bad_views/bank_partition_ss.lib
	@MODE=func CORNER=ss TOP_OUT=$(FLAT_TOP_OUT) PART_OUT=$(FLAT_PART_OUT) PART_VIEWS=$(CHECKS)/flat_timing/bad_views \
	  CHECK_DIR=$(CHECKS)/flat_timing/bad_views BUILD_DIR=$(BUILD) timeout 1800 sta -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl \
	  > $(CHECKS)/flat_timing/bad_model.log 2>&1; \
	  status=$$?; grep '^MODEL VS FLAT\|^FLAT TIMING' $(CHECKS)/flat_timing/bad_model.log; \
	  [ $$status -ne 0 ] && grep -q '^MODEL VS FLAT FAIL func ss' $(CHECKS)/flat_timing/bad_model.log \
	  && echo "MODEL COMPARISON FAILS ON A BAD INPUT, AS IT SHOULD" \
	  || { echo "MODEL COMPARISON DID NOT FAIL ON A BAD INPUT"; exit 1; }

.PHONY: check-model-vs-flat-fails

# The partition's timing model against the partition's own timing at every pin: its final netlist with its
# sign-off parasitics, and one instance of the model in sta with the top's derates, one session a corner.
# The SS and TT models take their clock-to-output arcs from the latest arrivals, the FF model from the
# earliest (see the partition's view script).
MODEL_CHECK_VIEWS ?= $(VIEWS)
MODEL_CHECK_PART_OUT ?= $(BUILD)/signoff/bank_partition
MODEL_CHECK_CORNERS ?= ss tt ff
MODEL_CHECK_JOBS ?= 3
MODEL_SIDE_ss := max
MODEL_SIDE_tt := max
MODEL_SIDE_ff := min

check-timing-model:
	@mkdir -p $(CHECKS)/timing_model
	@rm -f $(CHECKS)/timing_model/*.log
	@for corner in $(MODEL_CHECK_CORNERS); do echo $$corner; done | xargs -P $(MODEL_CHECK_JOBS) -I NAME sh -c '\
	  side=$(MODEL_SIDE_ss); [ $$0 = tt ] && side=$(MODEL_SIDE_tt); [ $$0 = ff ] && side=$(MODEL_SIDE_ff); \
	  CORNER=$$0 MODEL_SIDE=$$side PART_OUT=$(MODEL_CHECK_PART_OUT) MODEL_LIB=$(MODEL_CHECK_VIEWS)/bank_partition_$$0.lib \
	    TOP_SDC=$(TOP_SDC) CHECK_DIR=$(CHECKS)/timing_model BUILD_DIR=$(BUILD) timeout 1800 \
	    sta -no_init -no_splash -exit tests/timing_model/timing_model.tcl > $(CHECKS)/timing_model/$$0.log 2>&1' NAME; \
	status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  grep '^timed on one side only' $(CHECKS)/timing_model/$$corner.log; \
	  result=$$(grep '^TIMING MODEL' $(CHECKS)/timing_model/$$corner.log); \
	  echo "$${result:-TIMING MODEL FAIL $$corner: no result (see $(CHECKS)/timing_model/$$corner.log)}"; \
	  case "$$result" in "TIMING MODEL PASS"*) ;; *) status=1 ;; esac; \
	done; exit $$status

.PHONY: check-timing-model

# Static drop of the top with each partition's current drawn along its supply straps, at sign-off's powers and
# bumps: the stand-in for sign-off's ir item at the top, which feeds a partition at its straps' midpoints.
# IR_SEGMENT_UM=1000 keeps the straps whole, as sign-off does, and check-top-ir-fails must then fail.
IR_SEGMENT_UM ?= 5.4
IR_BUMPS ?= signoff/tau_top.bumps.toml
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/tau_top.limits.toml)
IR_MACRO_MW := $(shell sed -n 's/^macro_mw.fakeregfile_128x64 *= *//p' signoff/tau_top.limits.toml)
IR_DIR = $(CHECKS)/top_ir_$(IR_SEGMENT_UM)

check-top-ir:
	@mkdir -p $(IR_DIR)
	@test -n "$(IR_LIMIT_PCT)" -a -n "$(IR_MACRO_MW)" || { echo "TOP IR FAIL: no limit or macro power in the limits"; exit 1; }
	@partition_mw=$$(python3 -c "import json; print(json.load(open('$(BUILD)/signoff/bank_partition/report.json'))['figures']['power_mw'])") \
	  || { echo "TOP IR FAIL: no partition power from its sign-off run"; exit 1; }; \
	export LEVEL=tau_top IR_DIR=$(IR_DIR) SEGMENT_UM=$(IR_SEGMENT_UM) TOP_ODB=$(TOP)/final.odb \
	  PARTITION_LEF=$(ABSTRACT)/bank_partition.lef POWER_TSV=$(BUILD)/signoff/tau_top/power/instances.tsv \
	  BUMPS_TOML=$(IR_BUMPS) MACRO_MW=$(IR_MACRO_MW) PARTITION_MW=$$partition_mw; \
	PHASE=export $(OPENROAD) -no_init -exit -threads 4 tests/partition_ir/partition_ir.tcl > $(IR_DIR)/export.log 2>&1 \
	  || { tail -5 $(IR_DIR)/export.log; echo "TOP IR FAIL: export"; exit 1; }; \
	PHASE=analyse $(OPENROAD) -no_init -exit -threads 4 tests/partition_ir/partition_ir.tcl > $(IR_DIR)/analyse.log 2>&1 \
	  || { tail -5 $(IR_DIR)/analyse.log; echo "TOP IR FAIL: analysis"; exit 1; }
	@drops=$$(sed -n 's/^Percentage drop *: *\([0-9.]*\) %.*/\1/p' $(IR_DIR)/analyse.log); \
	  [ $$(echo "$$drops" | wc -w) -eq 2 ] || { echo "TOP IR FAIL: $$(echo $$drops | wc -w) drop figures, not 2"; exit 1; }; \
	  set -- $$drops; echo "top static drop, partition current along its straps ($(IR_SEGMENT_UM) um): VDD $$1%, VSS $$2%"; \
	  awk -v a=$$1 -v b=$$2 -v limit=$(IR_LIMIT_PCT) 'BEGIN { exit !(a <= limit && b <= limit) }' \
	  && echo "TOP IR PASS: within $(IR_LIMIT_PCT)%" || { echo "TOP IR FAIL: over $(IR_LIMIT_PCT)%"; exit 1; }

check-top-ir-fails:
	@if $(MAKE) --no-print-directory check-top-ir IR_SEGMENT_UM=1000; then \
	  echo "TOP IR CHECK DID NOT FAIL WITH THE STRAPS WHOLE"; exit 1; \
	else echo "TOP IR CHECK FAILS WITH THE STRAPS WHOLE, AS SIGN-OFF SEES THEM"; fi

.PHONY: check-top-ir check-top-ir-fails
# Port budgets against the routed top. Flat timing of both levels' final netlists gives each partition port's
# external delay as the top delivers it (SS for the maximum, FF for the minimum), and no budget in the
# partition's SDC may be looser.
BUDGET_TOP_OUT ?= $(BUILD)/signoff/tau_top
BUDGET_PART_OUT ?= $(BUILD)/signoff/bank_partition
BUDGET_SDC ?= $(PART_SDC)
BUDGET_SHIFT_SDC ?= constraints/bank_partition_shift.sdc
BUDGETS := $(CHECKS)/budgets
BUDGET_REPORTS := $(BUDGETS)/top_ss.txt $(BUDGETS)/top_ff.txt
BUDGET_INPUTS := tests/budgets/top_budgets.tcl constraints/tau_top_func.sdc \
  $(foreach out,$(BUDGET_TOP_OUT) $(BUDGET_PART_OUT),$(out)/layout/final.v $(out)/parasitics/SS.spef $(out)/parasitics/FF.spef)
check_budgets = BUDGET_SDC=$(1) NETLIST=$(BUDGET_PART_OUT)/layout/final.v REPORTS="$(BUDGET_REPORTS)" \
  WRITTEN_SDC=$(BUDGETS)/$(2)_written.sdc timeout 600 sta -no_init -no_splash -exit tests/budgets/check_budgets.tcl \
  > $(BUDGETS)/$(2).log 2>&1

$(BUDGETS)/top_%.txt: $(BUDGET_INPUTS)
	@mkdir -p $(@D)
	@CORNER=$* TOP_OUT=$(BUDGET_TOP_OUT) PART_OUT=$(BUDGET_PART_OUT) REPORT=$@.tmp timeout 1800 \
	  sta -no_init -no_splash -exit tests/budgets/top_budgets.tcl > $(BUDGETS)/top_$*.log 2>&1 \
	  && grep -q '^BUDGETS MEASURED' $(BUDGETS)/top_$*.log \
	  || { grep '^BUDGETS' $(BUDGETS)/top_$*.log || echo "BUDGETS FAIL: no $* figures (see $(BUDGETS)/top_$*.log)"; exit 1; }
	@mv $@.tmp $@

# The shift mode's SDC is read too: its minima must hold against the same launch times, since the top
# launches the same ports from the same registers in both modes.
check-budgets: $(BUDGET_REPORTS)
	@status=0; for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(BUDGET_SDC) || echo $(BUDGET_SHIFT_SDC)); \
	  log=$(BUDGETS)/check_$$mode.log; \
	  BUDGET_SDC=$$sdc NETLIST=$(BUDGET_PART_OUT)/layout/final.v REPORTS="$(BUDGET_REPORTS)" \
	    WRITTEN_SDC=$(BUDGETS)/check_$${mode}_written.sdc timeout 600 sta -no_init -no_splash -exit \
	    tests/budgets/check_budgets.tcl > $$log 2>&1; run=$$?; \
	  echo "$$mode mode ($$sdc):"; grep '^BUDGET' $$log; \
	  if [ $$run -ne 0 ] || ! grep -q '^BUDGETS PASS' $$log; then \
	    status=1; grep -q '^BUDGETS FAIL' $$log || echo "BUDGETS FAIL: no result (see $$log)"; fi; \
	done; exit $$status

# The budget check on a bad input: a copy of the SDC with its minimum input delay loosened to 200 ps must fail on
# that minimum.
check-budgets-fails: $(BUDGET_REPORTS)
	@sed 's/-min -40 /-min 200 /' $(BUDGET_SDC) > $(BUDGETS)/loose_budgets.sdc
	@grep -q -- '-min 200 ' $(BUDGETS)/loose_budgets.sdc || { echo "BUDGET CHECK TEST: the SDC copy is not loosened"; exit 1; }
	@$(call check_budgets,$(BUDGETS)/loose_budgets.sdc,check_loose); status=$$?; grep '^BUDGET' $(BUDGETS)/check_loose.log; \
	  [ $$status -ne 0 ] && grep -q '^BUDGET LOOSER input min' $(BUDGETS)/check_loose.log \
	  && echo "BUDGET CHECK FAILS ON A BAD INPUT, AS IT SHOULD" \
	  || { echo "BUDGET CHECK DID NOT FAIL ON THE LOOSENED MINIMUM"; exit 1; }

.PHONY: check-budgets check-budgets-fails
