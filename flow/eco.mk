# Post-route ECO at both levels: repair on the routed database with its extracted parasitics, then a detailed
# route of only the nets that the repair changed. The partition's ECO makes two rounds (10_eco, then 11_eco) on
# its routed 9_route.odb, and the second one's output is its final.odb (Makefile). The top's ECO makes one round
# (10_eco) on its 9_route.odb, whose output is the top's final.odb with TOP_ECO = 1 (flow/top.mk). Each round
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

# The top's ECO reads the routed partition's views, as its route does. top-eco-unrouted stops it ahead of the
# detailed route and writes 10_eco_unrouted.odb, whose changed nets have no wires. Hold is repaired where
# TOP_ECO_HOLD_MARGIN is not empty: the first top run on the closure flow missed hold by 35.6 ps at SS on 53
# endpoints (feedthrough inputs) and 31.3 ps at FF on 116, after the clean build's 1,357 at -171.6 ps.
TOP_ECO_SPEF ?= $(TOP)/9_route.spef
TOP_ECO_HOLD_MARGIN ?= 2
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_CLOCK_SLEW_SS_PS ?= 65
# Clock repair only where TOP_ECO_CLOCK_REPAIR is 1: the routed top's clock slew is within sign-off's limit (56.3
# ps at TT in the build of commit 1a3e239), and a larger buffer loads the net above it and moves the skew between
# the regions and the partitions, which the port skew limit reads.
TOP_ECO_CLOCK_REPAIR ?= 0
# all: the ECO's detailed route starts from the guides with every signal wire taken off (flow/top/eco.tcl);
# changed: only the changed nets lose their wires.
TOP_ECO_UNROUTE ?= all
TOP_ECO_DROUTE_END_ITER ?= $(TOP_DROUTE_END_ITER)

TOP_ECO_INPUTS := flow/top/eco.tcl flow/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP)/9_route.odb $(TOP)/9_route.spef $(PARTITION_VIEWS)
top_eco = ECO_SPEF='$(TOP_ECO_SPEF)' ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_CLOCK_SLEW_SS_PS=$(TOP_ECO_CLOCK_SLEW_SS_PS) ECO_CLOCK_REPAIR=$(TOP_ECO_CLOCK_REPAIR) ECO_UNROUTE=$(TOP_ECO_UNROUTE) DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER) ECO_ROUTE=$(1) \
  ECO_SOURCE=$(TOP)/9_route.odb ECO_OUTPUT=$(TOP)/$(2).odb $(call run_top_routed,$(2),eco)

$(TOP)/10_eco.odb $(TOP)/10_eco.def $(TOP)/10_eco.spef &: $(call stamp,$(TOP_ECO_INPUTS))
	$(call top_eco,1,10_eco)

$(TOP)/10_eco_unrouted.odb: $(call stamp,$(TOP_ECO_INPUTS))
	$(call top_eco,0,10_eco_unrouted)

TOP_ECO_REPORTS := $(TOP)/eco_report

$(TOP_ECO_REPORTS)/9_route_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(TOP)/9_route.odb $(PARTITION_VIEWS))
	@mkdir -p $(@D)
	ABSTRACT_DIR=$(VIEWS) $(call run_eco_report,tau_top,$*,$(TOP)/9_route.odb,$(TOP_ECO_SPEF),$(@:.log=))

$(TOP_ECO_REPORTS)/10_eco_%.log: $(call stamp,flow/eco_report.tcl flow/eco.tcl $(TOP)/10_eco.odb $(TOP)/10_eco.spef $(PARTITION_VIEWS))
	@mkdir -p $(@D)
	ABSTRACT_DIR=$(VIEWS) $(call run_eco_report,tau_top,$*,$(TOP)/10_eco.odb,$(TOP)/10_eco.spef,$(@:.log=))

top-eco: $(TOP)/10_eco.odb
top-eco-unrouted: $(TOP)/10_eco_unrouted.odb
top-eco-report: $(foreach stage,9_route 10_eco,$(ECO_REPORT_CORNERS:%=$(TOP_ECO_REPORTS)/$(stage)_%.log))

.PHONY: partition-eco partition-eco-report top-eco top-eco-unrouted top-eco-report
