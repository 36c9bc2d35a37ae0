# Hand-off to chip integration: every view of both levels, and the pin order page

# views of both levels from their final databases
views: partition-gds partition-views top-gds top-views

# The pin order is read from the final DEFs already built (make top-final), and the page is committed.
# PIN_ORDER_SOURCE names that build in the page's header.
PIN_ORDER_BUILD ?= $(BUILD)
PIN_ORDER_SOURCE ?= the final DEFs in $(PIN_ORDER_BUILD)

pin-order:
	tclsh flow/handoff/pin_order.tcl $(PIN_ORDER_BUILD)/tau_top/final.def $(PIN_ORDER_BUILD)/bank_partition/final.def \
	  doc/pin_order.rst "$(PIN_ORDER_SOURCE)"

.PHONY: views pin-order
