name,figure,value
bank_partition,bench_atomics_per_cycle,8
bank_partition,bench_cycles,8069
bank_partition,bench_cycles_per_extra_pass,1
bank_partition,bench_fadd_atomics_per_cycle,4.04
bank_partition,bench_latency_bank0_cycles,10
bank_partition,bench_latency_bank10_cycles,10
bank_partition,bench_latency_bank11_cycles,10
bank_partition,bench_latency_bank12_cycles,10
bank_partition,bench_latency_bank13_cycles,10
bank_partition,bench_latency_bank14_cycles,10
bank_partition,bench_latency_bank15_cycles,10
bank_partition,bench_latency_bank1_cycles,10
bank_partition,bench_latency_bank2_cycles,10
bank_partition,bench_latency_bank3_cycles,10
bank_partition,bench_latency_bank4_cycles,10
bank_partition,bench_latency_bank5_cycles,10
bank_partition,bench_latency_bank6_cycles,10
bank_partition,bench_latency_bank7_cycles,10
bank_partition,bench_latency_bank8_cycles,10
bank_partition,bench_latency_bank9_cycles,10
bank_partition,bench_latency_max_cycles,10
bank_partition,bench_latency_min_cycles,10
bank_partition,bench_workload_end_ns,3980.8
bank_partition,bench_workload_start_ns,1239
bank_partition,cell_area_um2,3700.13
bank_partition,core_area_um2,8110.84
bank_partition,die_area_um2,8504.62
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.00024
bank_partition,period_ns,0.909
bank_partition,power_mw,43.3675
bank_partition,setup_slack_ns,0.003051
bank_partition,synth_cells,26777
bank_partition,timed_endpoints,12578
bank_partition,wire_length_um,191638
tau_top,bench_atomics_per_cycle,8
tau_top,bench_cycles,8069
tau_top,bench_cycles_per_extra_pass,1
tau_top,bench_fadd_atomics_per_cycle,4.04
tau_top,bench_latency_bank0_cycles,10
tau_top,bench_latency_bank10_cycles,10
tau_top,bench_latency_bank11_cycles,10
tau_top,bench_latency_bank12_cycles,10
tau_top,bench_latency_bank13_cycles,10
tau_top,bench_latency_bank14_cycles,10
tau_top,bench_latency_bank15_cycles,10
tau_top,bench_latency_bank1_cycles,10
tau_top,bench_latency_bank2_cycles,10
tau_top,bench_latency_bank3_cycles,10
tau_top,bench_latency_bank4_cycles,10
tau_top,bench_latency_bank5_cycles,10
tau_top,bench_latency_bank6_cycles,10
tau_top,bench_latency_bank7_cycles,10
tau_top,bench_latency_bank8_cycles,10
tau_top,bench_latency_bank9_cycles,10
tau_top,bench_latency_max_cycles,10
tau_top,bench_latency_min_cycles,10
tau_top,bench_workload_end_ns,3980.8
tau_top,bench_workload_start_ns,1239
tau_top,cell_area_um2,9842.86
tau_top,core_area_um2,56407.9
tau_top,die_area_um2,56407.9
tau_top,die_aspect_ratio,1.2
tau_top,excepted_endpoints,928
tau_top,exceptions,23
tau_top,hold_slack_ns,0.004501
tau_top,latency_spread_cycles,0
tau_top,max_delays_ns,0.909
tau_top,outline_aspect_ratio,1.2
tau_top,period_ns,0.909
tau_top,power_mw,246.066
tau_top,setup_slack_ns,-0.064036
tau_top,synth_cells,50898
tau_top,timed_endpoints,57741
tau_top,wire_length_um,1.02912e+06
