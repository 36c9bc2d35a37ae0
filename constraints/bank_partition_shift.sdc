# bank_partition, scan shift mode (ps, fF)

# core clock at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds scan enable high, which also forces every bank clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# The top keeps 55% of the shift period on each side, as in functional mode.
# The minima are the functional mode's, port group by port group: the top
# launches these ports from the same registers on the same clock tree in
# both modes (shift only holds its clock gates open, which adds no delay
# to the clock path), so the earliest arrival that the top gives is the
# same (specification, Timing budgets). make check-budgets reads this file
# against the routed top too.
set inputs [get_ports {cmd_* rst_core_n scan_in[*]}]
set_input_delay {*}$outside -max 5500 $inputs
set_input_delay {*}$outside -min -40 [get_ports {cmd_bank_lane[*]}]
set_input_delay {*}$outside -min -10 [get_ports {cmd_bank_valid[*]}]
set_input_delay {*}$outside -min -30 [get_ports {cmd_chan[*]}]
set_input_delay {*}$outside -min -25 [get_ports {cmd_compare[*]}]
set_input_delay {*}$outside -min -5 [get_ports {cmd_kind[*]}]
set_input_delay {*}$outside -min -20 [get_ports {cmd_opcode[*] cmd_operand[*] cmd_row[*]}]
set_input_delay {*}$outside -min 25 [get_ports rst_core_n]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_input_transition 20 $inputs
set outputs [get_ports {rsp_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 5500 $outputs
set_output_delay {*}$outside -min 0 $outputs
