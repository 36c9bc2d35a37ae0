# Builds and runs tau_tb with Verilator and Icarus, from the repository root:
#   make -f tb/bench.mk bench          every run in Verilator, timed
#   make -f tb/bench.mk run TEST=ops   one run in Verilator
#   make -f tb/bench.mk icarus TEST=ops
#   make -f tb/bench.mk latency       each bank's request-to-return latency
BENCH_DIR ?= build/bench
JOBS ?= 4
PKG := rtl/tau_pkg.sv $(filter-out rtl/tau_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(PKG) $(filter-out $(PKG),$(sort $(wildcard rtl/*.sv))) model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_L.v
TB := tb/tau_ref_pkg.sv tb/tau_tb.sv
CHECKS := tb/tau_bench_checks.sv
RUNS := ops combine conflict tile backpressure review reset_core reset_fab regs "random +seed=1" "random +seed=2" workload \
  stall_credit
TEST ?= ops
PERIOD ?= 0.909

# The status_reset run needs synchronizers whose first stage may resolve a cycle late. It runs on a build of
# its own, with tb/sync_2ff_late.sv in place of rtl/sync_2ff.sv, which the sign-off bench cannot take.
LATE_RUNS := status_reset
RTL_LATE := $(filter-out rtl/sync_2ff.sv,$(RTL)) tb/sync_2ff_late.sv
TEST_DIR := $(if $(filter $(TEST),$(LATE_RUNS)),$(BENCH_DIR)/late,$(BENCH_DIR))
TEST_RTL := $(if $(filter $(TEST),$(LATE_RUNS)),$(RTL_LATE),$(RTL))

export TMPDIR ?= /tmp

VERILATOR := verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tau_tb

.PHONY: build build-late bench run icarus latency

$(BENCH_DIR)/obj/Vtau_tb: $(RTL) $(TB) $(CHECKS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --Mdir $(BENCH_DIR)/obj -o Vtau_tb $(RTL) $(TB) $(CHECKS) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

$(BENCH_DIR)/late/obj/Vtau_tb: $(RTL_LATE) $(TB) $(CHECKS)
	mkdir -p $(BENCH_DIR)/late
	$(VERILATOR) --Mdir $(BENCH_DIR)/late/obj -o Vtau_tb $(RTL_LATE) $(TB) $(CHECKS) > $(BENCH_DIR)/late/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/late/verilator.log; exit 1)

build: $(BENCH_DIR)/obj/Vtau_tb

build-late: $(BENCH_DIR)/late/obj/Vtau_tb

run: $(TEST_DIR)/obj/Vtau_tb
	$(TEST_DIR)/obj/Vtau_tb +test=$(TEST) +period_ns=$(PERIOD)

# each run's last line before the simulator's own report must be BENCH PASS; the total time is printed
bench: build build-late
	@start=$$(date +%s.%N); status=0; \
	for run in $(RUNS) $(LATE_RUNS); do \
	  sim=$(BENCH_DIR)/obj/Vtau_tb; \
	  case " $(LATE_RUNS) " in *" $$run "*) sim=$(BENCH_DIR)/late/obj/Vtau_tb ;; esac; \
	  log=$(BENCH_DIR)/run_$$(echo $$run | tr ' +=' '___').log; \
	  t0=$$(date +%s.%N); \
	  $$sim +test=$$run +period_ns=$(PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  t1=$$(date +%s.%N); \
	  printf '%-20s %6.2f s  %s\n' "$$run" $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	done; \
	end=$$(date +%s.%N); printf 'total %6.2f s\n' $$(echo "$$end - $$start" | bc); exit $$status

# Icarus has no bind, so the checks of $(CHECKS) stay out of its runs.
icarus: $(TEST_RTL) $(TB)
	mkdir -p $(TEST_DIR)
	@echo "icarus: run without $(CHECKS), which needs bind"
	iverilog -g2012 -s tau_tb -o $(TEST_DIR)/tau_tb.vvp $(TEST_RTL) $(TB)
	vvp -n $(TEST_DIR)/tau_tb.vvp +test=$(TEST) +period_ns=$(PERIOD)

# The workload run measures each bank alone, one lane at a time, and checks every return against the edge that
# the pipeline's fixed latency predicts. Every bank must return within LATENCY_MAX cycles (the specification's
# 13), all in the same number.
LATENCY_MAX ?= 13

latency: build
	@$(BENCH_DIR)/obj/Vtau_tb +test=workload +period_ns=$(PERIOD) > $(BENCH_DIR)/latency.log 2>&1; \
	  grep '^FIGURE latency_' $(BENCH_DIR)/latency.log; \
	  grep -v '^- ' $(BENCH_DIR)/latency.log | tail -1 | grep -q '^BENCH PASS' \
	  || { echo "LATENCY FAIL: the workload run did not pass"; exit 1; }; \
	  grep '^FIGURE latency_bank[0-9]*_cycles [0-9]*$$' $(BENCH_DIR)/latency.log | awk -v limit=$(LATENCY_MAX) ' \
	    { count++; if (count == 1 || $$3 < low) low = $$3; if (count == 1 || $$3 > high) high = $$3 } \
	    END { if (count != 16) { print "LATENCY FAIL: " count " of 16 banks measured"; exit 1 } \
	          if (high > limit || low != high) { print "LATENCY FAIL: " low " to " high " cycles, at most " limit " and equal"; exit 1 } \
	          print "LATENCY PASS: every bank " high " cycles, at most " limit }'
