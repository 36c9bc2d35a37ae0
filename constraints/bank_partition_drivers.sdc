# bank_partition input drivers (ps, fF)

# The top drives every partition input from a buffer of its broadcast tree.
# Sign-off and the flow read this file; the timing views are written without
# it, since write_timing_model would count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
