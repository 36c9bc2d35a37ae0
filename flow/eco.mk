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
# repair. It runs in two stages: 10_eco_unrouted.odb (repair, legalization and the incremental global route) and
# 10_eco.odb (detailed route, extraction and reports). Hold is repaired where TOP_ECO_HOLD_MARGIN is not empty:
# the first top run on the closure flow missed hold by 35.6 ps at SS on 53 endpoints (feedthrough inputs) and
# 31.3 ps at FF on 116, after the clean build's 1,357 at -171.6 ps; the top of commit 14fbee2, without a repair
# after routing, missed it by 11.4, 8.1 and 6.0 ps at SS, TT and FF from ft_in into the feedthrough.
TOP_ECO_SPEF ?= $(TOP)/9_route_fix.spef
TOP_ECO_HOLD_MARGIN ?= 5
# TOP_ECO_PORT_HOLD_MARGIN (ps): the core clock's input ports are read that much earlier by the hold repair
# alone, since the ECO's session, which reads the SDC before the SPEF and with three corners, takes another
# reference register for the ports than sign-off does (flow/top/eco.tcl).
TOP_ECO_PORT_HOLD_MARGIN ?= 10
# TOP_ECO_SETUP_MARGIN (ps): setup repair works to this margin. Sign-off read output setup at ft_out[134] 14.8 ps
# worse than the ECO's session on the routed top of commit 14fbee2 (-7.8 against +7.0 ps), for the same cause.
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_CLOCK_SLEW_SS_PS ?= 65
# Clock repair only where TOP_ECO_CLOCK_REPAIR is 1: the routed top's clock slew is within sign-off's limit (56.3
# ps at TT in the build of commit 1a3e239), and a larger buffer loads the net above it and moves the skew between
# the regions and the partitions, which the port skew limit reads.
TOP_ECO_CLOCK_REPAIR ?= 0
# all: every signal wire is taken off and the global route is made again whole (flow/top/eco.tcl); wires: the
# changed nets are routed globally on their own and every signal wire is then taken off, so that the detailed
# route is made whole from the kept global routes (flow/top/eco_finish.tcl); changed: only the changed nets lose
# their wires.
TOP_ECO_UNROUTE ?= wires
TOP_ECO_DROUTE_END_ITER ?= $(TOP_DROUTE_END_ITER)

# The ECO repairs and times at every corner: sign-off reads hold at SS, TT and FF.
TOP_ECO_CORNERS ?= ss tt ff
TOP_ECO_SLEW_REPAIR ?= 1
TOP_ECO_SETUP_REPAIR ?= 1
TOP_ECO_INPUTS := flow/top/eco.tcl flow/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/9_route_fix.odb $(TOP)/9_route_fix.spef $(PARTITION_VIEWS)
top_eco_settings = ECO_SPEF='$(TOP_ECO_SPEF)' ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_SLEW_REPAIR=$(TOP_ECO_SLEW_REPAIR) ECO_SETUP_REPAIR=$(TOP_ECO_SETUP_REPAIR) CORNERS='$(TOP_ECO_CORNERS)' \
  ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_CLOCK_SLEW_SS_PS=$(TOP_ECO_CLOCK_SLEW_SS_PS) ECO_CLOCK_REPAIR=$(TOP_ECO_CLOCK_REPAIR) ECO_UNROUTE=$(TOP_ECO_UNROUTE) \
  DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER)

# repair, legalization and the incremental global route, without detailed route
$(TOP)/10_eco_unrouted.odb: $(call stamp,$(TOP_ECO_INPUTS))
	$(top_eco_settings) ECO_ROUTE=0 ECO_SOURCE=$(TOP)/9_route_fix.odb ECO_OUTPUT=$@ $(call run_top_routed,10_eco_unrouted,eco)

# the detailed route of the changed nets, extraction and reports
$(TOP)/10_eco.odb $(TOP)/10_eco.def $(TOP)/10_eco.spef &: $(call stamp,flow/top/eco_route.tcl flow/top/eco_finish.tcl flow/eco.tcl \
  $(TOP_SETUP) $(TOP_SDC) $(TOP)/10_eco_unrouted.odb $(PARTITION_VIEWS))
	$(top_eco_settings) ECO_SOURCE=$(TOP)/10_eco_unrouted.odb ECO_OUTPUT=$(TOP)/10_eco.odb $(call run_top_routed,10_eco,eco_route)

TOP_ECO_REPORTS := $(TOP)/eco_report

$(TOP_ECO_REPORTS)/9_route_fix_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(TOP)/9_route_fix.odb $(TOP_ECO_SPEF) $(PARTITION_VIEWS))
	@mkdir -p $(@D)
	ABSTRACT_DIR=$(VIEWS) $(call run_eco_report,tau_top,$*,$(TOP)/9_route_fix.odb,$(TOP_ECO_SPEF),$(@:.log=))

$(TOP_ECO_REPORTS)/10_eco_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(TOP)/10_eco.odb $(TOP)/10_eco.spef $(PARTITION_VIEWS))
	@mkdir -p $(@D)
	ABSTRACT_DIR=$(VIEWS) $(call run_eco_report,tau_top,$*,$(TOP)/10_eco.odb,$(TOP)/10_eco.spef,$(@:.log=))

top-eco: $(TOP)/10_eco.odb
top-eco-unrouted: $(TOP)/10_eco_unrouted.odb
top-eco-report: $(foreach stage,9_route_fix 10_eco,$(ECO_REPORT_CORNERS:%=$(TOP_ECO_REPORTS)/$(stage)_%.log))

.PHONY: partition-eco partition-eco-report top-eco top-eco-unrouted top-eco-report
