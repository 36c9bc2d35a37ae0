# Post-route ECO at both levels: repair on the routed database with its extracted parasitics, then a detailed
# route of only the nets that the repair changed. The partition's ECO makes two rounds (10_eco, then 11_eco) on
# its routed 9_route.odb, and the second one's output is its final.odb (Makefile). The top's ECO makes one round
# (10_eco) on its 9_route_fix.odb, whose output is the top's final.odb with TOP_ECO = 1 (flow/top.mk). Each round
# writes its database, DEF and SPEF.
#
# *_ECO_SPEF: the routed database's parasitics, one file for every corner, or a path in which {corner} stands
# for SS, TT or FF (sign-off's parasitics folder). *_ECO_DROUTE_END_ITER bounds the router's iterations.

PARTITION_ECO_SPEF ?= $(PART)/9_route.spef
PARTITION_ECO_HOLD_MARGIN ?= 6
PARTITION_ECO_SECOND_HOLD_MARGIN ?= 2
PARTITION_ECO_SLEW_MARGIN ?= 10
PARTITION_ECO_CLOCK_SLEW_SS_PS ?= 65
PARTITION_ECO_DROUTE_END_ITER ?= 20
# Clock repair in the first round only where PARTITION_ECO_CLOCK_REPAIR is 1. The routed partition of the
# adders' operand registers had 6 clock pins over 60 ps at TT (73.4 ps). The repair upsized six clock buffers
# at 66 to 70 ps at SS, the root's and a pair branch's among them, and sign-off then read 25 pins over (72.2
# ps): a larger buffer loads the net above it, and the slow nets are slow from their wires. Without it the
# ECO met setup and hold and left the 6 pins as they were (runs/partition_operand_register.rst).
PARTITION_ECO_CLOCK_REPAIR ?= 0

partition_eco = ECO_SOURCE=$(PART)/$(1).odb ECO_SPEF='$(2)' ECO_OUTPUT=$(PART)/$(3).odb \
  ECO_CLOCK_REPAIR=$(if $(filter 1,$(4)),$(PARTITION_ECO_CLOCK_REPAIR),0) \
  ECO_SLEW_REPAIR=$(4) ECO_HOLD_MARGIN=$(5) ECO_SLEW_MARGIN=$(PARTITION_ECO_SLEW_MARGIN) \
  ECO_CLOCK_SLEW_SS_PS=$(PARTITION_ECO_CLOCK_SLEW_SS_PS) DROUTE_END_ITER=$(PARTITION_ECO_DROUTE_END_ITER) \
  $(call run_partition,$(3),eco)

PARTITION_ECO_INPUTS := flow/partition/eco.tcl flow/eco.tcl $(FLOW_SETUP) $(PART_SDC)

$(PART)/10_eco.odb $(PART)/10_eco.def $(PART)/10_eco.spef &: \
  $(call stamp,$(PARTITION_ECO_INPUTS) $(PART)/9_route.odb $(PART)/9_route.spef)
	$(call partition_eco,9_route,$(PARTITION_ECO_SPEF),10_eco,1,$(PARTITION_ECO_HOLD_MARGIN))

# The first round moves hold (the clean build's final.odb read -0.7 ps at FF, its first round -5.9 ps; with the
# adders' operand registers the first round read -0.6 ps at FF), so a second round on the first one's database
# and parasitics repairs setup and hold, with a smaller hold margin and no slew or clock repair: after a first
# round, 73 endpoints were under 6 ps, 42 of them in the east pin strip, and their 74 buffers took the router to
# 4,285 markers in its first iteration; 12 were under 2 ps, 5 of them in the strip.
$(PART)/11_eco.odb $(PART)/11_eco.def $(PART)/11_eco.spef &: \
  $(call stamp,$(PARTITION_ECO_INPUTS) $(PART)/10_eco.odb $(PART)/10_eco.spef)
	$(call partition_eco,10_eco,$(PART)/10_eco.spef,11_eco,0,$(PARTITION_ECO_SECOND_HOLD_MARGIN))

# Timing, slew and clock slew of each database, one session a corner
ECO_REPORT_CORNERS := ss tt ff
PART_ECO_REPORTS := $(PART)/eco_report
run_eco_report = LEVEL=$(1) CORNERS=$(2) REPORT_ODB=$(3) REPORT_SPEF='$(4)' REPORT_PREFIX=$(5) $(OPENROAD) -no_init \
  -exit -log $(5).log flow/eco_report.tcl > /dev/null || { tail -20 $(5).log; exit 1; }

$(PART_ECO_REPORTS)/final_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(PART)/final.odb $(PART)/final.spef)
	@mkdir -p $(@D)
	$(call run_eco_report,bank_partition,$*,$(PART)/final.odb,$(PART)/final.spef,$(@:.log=))

$(PART_ECO_REPORTS)/10_eco_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(PART)/10_eco.odb $(PART)/10_eco.spef)
	@mkdir -p $(@D)
	$(call run_eco_report,bank_partition,$*,$(PART)/10_eco.odb,$(PART)/10_eco.spef,$(@:.log=))

$(PART_ECO_REPORTS)/11_eco_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(PART)/11_eco.odb $(PART)/11_eco.spef)
	@mkdir -p $(@D)
	$(call run_eco_report,bank_partition,$*,$(PART)/11_eco.odb,$(PART)/11_eco.spef,$(@:.log=))

partition-eco: $(PART)/11_eco.odb
partition-eco-report: $(foreach stage,final 10_eco 11_eco,$(ECO_REPORT_CORNERS:%=$(PART_ECO_REPORTS)/$(stage)_%.log))

# The top's ECO reads the routed partition's views, as its route does, and starts from the route after its marker
# repair, keeping every wire. Its timing is read as sign-off reads it, the parasitics before the constraints and
# one corner and one mode a session (flow/top/eco_timing.tcl):
#   10_eco_swaps.txt        at SS, the cells to take to SLVT: the drivers of nets over the slew limit, the cells of
#                           output paths within TOP_ECO_SETUP_MARGIN, and those of the paths into partition inputs
#                           that arrive later than TOP_ECO_PARTITION_INPUT_BUDGET after the partition's clock
#   10_eco_hold_MODE_CORNER.txt  with those swaps, the endpoints below TOP_ECO_HOLD_TARGET of hold slack
# 10_eco_unrouted.odb (flow/top/eco_local.tcl) puts a hold cell in front of each such endpoint and routes the
# changed nets globally; 10_eco.odb (flow/top/eco_route.tcl) is their detailed route, after which the listed cells
# are taken to SLVT, with the extraction and reports. The ECO that repaired with repair_timing on the session's own reading
# (flow/top/eco.tcl) is no longer run (README).
TOP_ECO_SPEF ?= $(TOP)/9_route_fix.spef
# TOP_ECO_HOLD_TARGET (ps): endpoints with less hold slack, as sign-off reads it, get a hold cell that is meant to
# give them at least this much. Flat timing read hold into the feedthrough up to 3.2 ps worse than sign-off on the
# routed top of commit 14fbee2 (-14.6 against -11.4 ps in shift mode at SS). There, 39 endpoints read less than
# 6 ps at some corner and mode, 35 of them the feedthrough's first flops, and 227 less than 10 ps, most of them
# at FF in functional mode (runs/top_local_eco.rst).
TOP_ECO_HOLD_TARGET ?= 6
# TOP_ECO_SETUP_MARGIN (ps): output paths with less setup slack at SS are taken to SLVT, and a hold cell must
# leave this much setup slack at SS.
TOP_ECO_SETUP_MARGIN ?= 20
# TOP_ECO_PARTITION_INPUT_BUDGET (ps): the partition's functional SDC gives its inputs 500 ps after its clock.
TOP_ECO_PARTITION_INPUT_BUDGET ?= 500
TOP_ECO_CORNERS := ss tt ff
TOP_ECO_MODES := func shift
TOP_ECO_HOLD_FILES := $(foreach mode,$(TOP_ECO_MODES),$(TOP_ECO_CORNERS:%=$(TOP)/10_eco_hold_$(mode)_%.txt))
TOP_ECO_TIMING_INPUTS := flow/top/eco_timing.tcl $(TOP_SETUP) constraints/tau_top_func.sdc constraints/tau_top_shift.sdc \
  $(PARTITION_VIEWS)
TOP_ECO_DROUTE_END_ITER ?= $(TOP_DROUTE_END_ITER)

$(TOP)/10_eco_swaps.txt: $(call stamp,$(TOP_ECO_TIMING_INPUTS) $(TOP)/9_route_fix.odb $(TOP_ECO_SPEF))
	CORNERS=ss ECO_MODE=func ECO_SOURCE=$(TOP)/9_route_fix.odb ECO_SPEF=$(TOP_ECO_SPEF) ECO_SWAPS_OUT=$@ \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_PARTITION_INPUT_BUDGET=$(TOP_ECO_PARTITION_INPUT_BUDGET) \
	  $(call run_top_routed,10_eco_swaps,eco_timing)

$(TOP)/10_eco_hold_%.txt: $(call stamp,$(TOP_ECO_TIMING_INPUTS) $(TOP)/9_route_fix.odb $(TOP_ECO_SPEF) $(TOP)/10_eco_swaps.txt)
	CORNERS=$(lastword $(subst _, ,$*)) ECO_MODE=$(firstword $(subst _, ,$*)) ECO_SOURCE=$(TOP)/9_route_fix.odb \
	  ECO_SPEF=$(TOP_ECO_SPEF) ECO_SWAPS_IN=$(TOP)/10_eco_swaps.txt ECO_HOLD_OUT=$@ ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_TARGET) \
	  $(call run_top_routed,10_eco_hold_$*,eco_timing)

# swaps, hold cells, legalization and the incremental global route, without detailed route
$(TOP)/10_eco_unrouted.odb: $(call stamp,flow/top/eco_local.tcl flow/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/9_route_fix.odb \
  $(TOP_ECO_SPEF) $(PARTITION_VIEWS) $(TOP_ECO_HOLD_FILES))
	CORNERS=ss ECO_SOURCE=$(TOP)/9_route_fix.odb ECO_SPEF=$(TOP_ECO_SPEF) ECO_OUTPUT=$@ \
	  ECO_HOLD_FILES='$(TOP_ECO_HOLD_FILES)' ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  $(call run_top_routed,10_eco_unrouted,eco_local)

# the detailed route of the changed nets, keeping every other wire, with extraction and reports. A pin without
# access point (DRT-1231) takes its net's wires off too, and the route runs again (flow/eco.tcl, route_eco).
$(TOP)/10_eco.odb $(TOP)/10_eco.def $(TOP)/10_eco.spef &: $(call stamp,flow/top/eco_route.tcl flow/top/eco_finish.tcl flow/eco.tcl \
  $(TOP_SETUP) $(TOP_SDC) $(TOP)/10_eco_unrouted.odb $(TOP)/10_eco_swaps.txt $(PARTITION_VIEWS))
	CORNERS='$(TOP_ECO_CORNERS)' ECO_SOURCE=$(TOP)/10_eco_unrouted.odb ECO_OUTPUT=$(TOP)/10_eco.odb ECO_UNROUTE=changed \
	  ECO_SWAPS=$(TOP)/10_eco_swaps.txt \
	  DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER) $(call run_top_routed,10_eco,eco_route)

TOP_ECO_REPORTS := $(TOP)/eco_report
TOP_ECO_REPORT_RUNS := $(foreach mode,$(TOP_ECO_MODES),$(TOP_ECO_CORNERS:%=$(mode)_%))

# the routed top before and after the ECO, read as sign-off reads it
$(TOP_ECO_REPORTS)/9_route_fix_%.log: $(call stamp,$(TOP_ECO_TIMING_INPUTS) $(TOP)/9_route_fix.odb $(TOP_ECO_SPEF))
	@mkdir -p $(@D)
	CORNERS=$(lastword $(subst _, ,$*)) ECO_MODE=$(firstword $(subst _, ,$*)) ECO_SOURCE=$(TOP)/9_route_fix.odb \
	  ECO_SPEF=$(TOP_ECO_SPEF) $(call run_top_routed,eco_report/9_route_fix_$*,eco_timing)

$(TOP_ECO_REPORTS)/10_eco_%.log: $(call stamp,$(TOP_ECO_TIMING_INPUTS) $(TOP)/10_eco.odb $(TOP)/10_eco.spef)
	@mkdir -p $(@D)
	CORNERS=$(lastword $(subst _, ,$*)) ECO_MODE=$(firstword $(subst _, ,$*)) ECO_SOURCE=$(TOP)/10_eco.odb \
	  ECO_SPEF=$(TOP)/10_eco.spef $(call run_top_routed,eco_report/10_eco_$*,eco_timing)

top-eco: $(TOP)/10_eco.odb
top-eco-unrouted: $(TOP)/10_eco_unrouted.odb
top-eco-report: $(foreach stage,9_route_fix 10_eco,$(TOP_ECO_REPORT_RUNS:%=$(TOP_ECO_REPORTS)/$(stage)_%.log))

.PHONY: partition-eco partition-eco-report top-eco top-eco-unrouted top-eco-report
