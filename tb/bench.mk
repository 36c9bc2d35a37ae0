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
RUNS := ops combine conflict tile backpressure review reset_core reset_fab regs "random +seed=1" "random +seed=2" workload
TEST ?= ops
PERIOD ?= 0.909

export TMPDIR ?= /tmp

.PHONY: build bench run icarus latency

$(BENCH_DIR)/obj/Vtau_tb: $(RTL) $(TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tau_tb --Mdir $(BENCH_DIR)/obj -o Vtau_tb $(RTL) $(TB) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

build: $(BENCH_DIR)/obj/Vtau_tb

run: build
	$(BENCH_DIR)/obj/Vtau_tb +test=$(TEST) +period_ns=$(PERIOD)

# each run's last line before the simulator's own report must be BENCH PASS; the total time is printed
bench: build
	@start=$$(date +%s.%N); status=0; \
	for run in $(RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vtau_tb +test=$$run +period_ns=$(PERIOD) > $(BENCH_DIR)/run_$$(echo $$run | tr ' +=' '___').log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/run_$$(echo $$run | tr ' +=' '___').log | tail -1); \
	  t1=$$(date +%s.%N); \
	  printf '%-20s %6.2f s  %s\n' "$$run" $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	done; \
	end=$$(date +%s.%N); printf 'total %6.2f s\n' $$(echo "$$end - $$start" | bc); exit $$status

icarus: $(RTL) $(TB)
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -s tau_tb -o $(BENCH_DIR)/tau_tb.vvp $(RTL) $(TB)
	vvp -n $(BENCH_DIR)/tau_tb.vvp +test=$(TEST) +period_ns=$(PERIOD)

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
