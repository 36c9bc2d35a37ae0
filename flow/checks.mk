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

# The top's check simulates the partition that its abstract was made from.
check-scan-bank_partition check-scan-tau_top: check-scan-%: $(CELL_MODELS)
	@BUILD_DIR=$(BUILD) OPENROAD=$(OPENROAD) CELL_MODELS=$(CELL_MODELS) PART_ODB=$(ABSTRACT_SOURCE) \
	  tests/scan_shift/scan_shift.sh $*

# SLVT share of the placed cells. The top counts each partition instance with
# the partition's own cells.
VT_ODB_bank_partition ?= $(PART)/7_place.odb
VT_ODB_tau_top ?= $(TOP)/7_place.odb
VT_BLOCKS_tau_top = bank_partition=$(ABSTRACT_SOURCE)

check-vt-bank_partition check-vt-tau_top: check-vt-%:
	@mkdir -p $(CHECKS)
	@LEVEL=$* VT_ODB=$(VT_ODB_$*) VT_BLOCKS="$(VT_BLOCKS_$*)" $(OPENROAD) -no_init -exit -threads 4 \
	  tests/vt_share.tcl > $(CHECKS)/vt_share_$*.log 2>&1; \
	  status=$$?; grep '^VT SHARE\|^[0-9]* x ' $(CHECKS)/vt_share_$*.log; \
	  [ $$status -eq 0 ] && grep -q '^VT SHARE PASS' $(CHECKS)/vt_share_$*.log \
	  || { grep -q '^VT SHARE FAIL' $(CHECKS)/vt_share_$*.log \
	       || echo "VT SHARE FAIL $*: no result (see $(CHECKS)/vt_share_$*.log)"; exit 1; }

.PHONY: check-four-state check-scan-bank_partition check-scan-tau_top check-vt-bank_partition check-vt-tau_top
