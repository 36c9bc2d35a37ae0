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
# The minima follow the routed top, whose broadcast registers are clocked
# well before this partition's registers: each is the earliest input of its
# group that the top gave at FF, against their mean arrival, rounded down to
# 5 ps and at most 25 ps (specification, Timing budgets). The tree clocks
# the input registers early to meet them.
set broadcast [get_ports {cmd_* rst_core_n}]
set_input_delay {*}$outside -max 500 $broadcast
set_input_delay {*}$outside -min -40 [get_ports {cmd_bank_lane[*]}]
set_input_delay {*}$outside -min -10 [get_ports {cmd_bank_valid[*]}]
set_input_delay {*}$outside -min -30 [get_ports {cmd_chan[*]}]
set_input_delay {*}$outside -min -25 [get_ports {cmd_compare[*]}]
set_input_delay {*}$outside -min -5 [get_ports {cmd_kind[*]}]
set_input_delay {*}$outside -min -20 [get_ports {cmd_opcode[*] cmd_operand[*] cmd_row[*]}]
set_input_delay {*}$outside -min 25 [get_ports rst_core_n]
set_input_transition 20 $broadcast
set_output_delay {*}$outside -max 500 [get_ports {rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_data[*]}]

# scan chain ends, with the broadcast's budget
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_input_transition 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
