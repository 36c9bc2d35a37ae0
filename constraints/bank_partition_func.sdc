# bank_partition, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode holds scan enable low. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# top gather register and its wire
set_load 4 [get_ports {rsp_data[*] scan_out[*]}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The top's broadcast and gather stages keep 55% of the period, so 500 ps of
# it lies outside the partition on each side.
# The minimum is the clock-to-output of the top's broadcast register, an
# SDFHx1 clocked at the partition's mean arrival by the top's balanced tree:
# 26.8 ps at FF into the smallest load of its table, 25 ps with the 5% early
# derate, before any wire or buffer of the broadcast net. The top's own hold
# check at these pins, and flat timing across both levels, hold the top to it.
set broadcast [get_ports {cmd_* rst_core_n}]
set_input_delay {*}$outside -max 500 $broadcast
set_input_delay {*}$outside -min 25 $broadcast
set_input_transition 20 $broadcast
set_output_delay {*}$outside -max 500 [get_ports {rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_data[*]}]

# scan chain ends, with the broadcast's budget. Each scan_in comes from a top
# scan_in port, and the top's hold repair meets this minimum on that path.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 25 [get_ports {scan_in[*]}]
set_input_transition 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
