# tau_top, scan shift mode (ps, fF)

# both clocks at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift bypasses the reset synchronizer, so the tester drives the core reset straight to every register.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# outside drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port budgets, as in functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# request and return (shader core)
set inputs [get_ports -filter "direction == input" {req_* ret_*}]
set outputs [get_ports -filter "direction == output" {req_* ret_*}]
set_input_delay {*}$core -max 410 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 410 $outputs
set_output_delay {*}$core -min 0 $outputs

# tile port (tile writeback engine)
set inputs [get_ports -filter "direction == input" tile_*]
set outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$core -max 365 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 365 $outputs
set_output_delay {*}$core -min 0 $outputs

# feedthrough (far neighbours on both sides)
set_input_delay {*}$core -max 455 [get_ports ft_in*]
set_input_delay {*}$core -min 0 [get_ports ft_in*]
set_output_delay {*}$core -max 455 [get_ports ft_out*]
set_output_delay {*}$core -min 0 [get_ports ft_out*]

# AHB and the fabric reset, which the fabric releases on a fab_clk edge
set inputs [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab -max 1250 $inputs
set_input_delay {*}$fab -min 0 $inputs
set_output_delay {*}$fab -max 1250 $outputs
set_output_delay {*}$fab -min 0 $outputs

# The tester drives the scan ports and the core reset with half a period on either side, against the clock
# of the chain each one serves, which we find from the registers behind it. Partition chains stay on core_clk.
set fab_pins {}
foreach pin [concat [all_registers -clock fab_clk -data_pins] [all_registers -clock fab_clk -clock_pins]] {
  dict set fab_pins [get_full_name $pin] 1
}

foreach port [get_ports {scan_in* scan_out* rst_core_n}] {
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  set clock core_clk
  set outside $core
  foreach pin $reached {
    if {[dict exists $fab_pins [get_full_name $pin]]} {
      set clock fab_clk
      set outside $fab
    }
  }
  set budget [expr {[get_property [get_clocks $clock] period] / 2}]
  if {$input} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The two clocks are asynchronous. Rather than clock groups, which would also drop the bounds below, every
# crossing keeps its functional bound of one 909 ps core_clk period without clock latency, and its hold check
# is removed because the receiving side resamples it.
set crossing_bound 909

# registers of one clock by name
proc registers_named {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

set into_core [registers_named core_clk {\.meta(\[\d+\])?(\$\w+)?$}]
# The handshake request and the counter enable reach the core through two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to $into_core
# Hold is the synchronizer's job on this crossing.
set_false_path -hold -from [get_clocks fab_clk] -to $into_core

set into_fab [registers_named fab_clk {\.meta(\[\d+\])?(\$\w+)?$}]
# The acknowledge, the core reset state and the idle flag reach the fabric through two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $into_fab
# Hold is the synchronizer's job on this crossing.
set_false_path -hold -from [get_clocks core_clk] -to $into_fab

set command [registers_named fab_clk {\.hs_(sel|error_clear|count_clear)(\[\d+\])?(\$\w+)?$}]
# The handshake command is launched with the request and held until the acknowledge, and the core samples it
# two core_clk edges after the request reaches its synchronizer, so one period is enough.
set_max_delay -ignore_clock_latency $crossing_bound -from $command -to [get_clocks core_clk]
# The command is stable while the core samples it, so hold needs no check.
set_false_path -hold -from $command -to [get_clocks core_clk]

set read_data [registers_named core_clk {\.hs_rdata(\[\d+\])?(\$\w+)?$}]
# The read data is loaded with the acknowledge and held until the next request, and the fabric samples it two
# fab_clk edges after the acknowledge reaches its synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $read_data -to [get_clocks fab_clk]
# The read data is stable while the fabric samples it, so hold needs no check.
set_false_path -hold -from $read_data -to [get_clocks fab_clk]

# core reset synchronizer
# rst_core_n clears the synchronizer's two flops asynchronously, and in functional mode their release is
# retimed there, so removal is not checked. In shift, scan_mode selects rst_core_n itself at the
# synchronizer's output and the two flops are on no chain, so their state reaches no register while scan_mode
# is 1, and their removal check from the pin guards nothing. Recovery keeps its bound, and every other
# register behind the pin keeps its hold check.
set reset_synchronizer [registers_named core_clk {^u_core_reset_sync\.}]
set_false_path -hold -from [get_ports rst_core_n] -to $reset_synchronizer
