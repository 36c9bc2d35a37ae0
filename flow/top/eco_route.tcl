# tau_top ECO, second stage: the detailed route of a database that flow/top/eco_local.tcl (or flow/top/eco.tcl with
# ECO_ROUTE = 0) changed and routed globally (ECO_SOURCE), written to ECO_OUTPUT with its DEF and SPEF
source flow/top/setup.tcl
source flow/eco.tcl
read_top_stage $eco_source
set ::clock_tree_built 1
read_top_flow_constraints
set clock_slew_bar [eco_setting ECO_CLOCK_SLEW_SS_PS 65]
utl::info FLW 119 "[routed_net_count] signal nets with wires before the ECO's detailed route"
source flow/top/eco_finish.tcl
