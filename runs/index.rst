====
Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 10% on the register file, whose
typical-only view makes those figures estimates. Placed runs use an ideal
clock and placement parasitics. A dash means the stage that gives the figure
was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - partition, four FP32 adders
     - bank_partition, 7392573
     - detailed placement
     - -7.4 ps
     - -84 ps
     - -11.5 ps (FF, ideal clock)
     - \-
     - \-
     - 5,502 um2, 57%
     - `partition_fp_adders.rst`
   * - partition, two FP32 adders
     - bank_partition, feebaf4
     - detailed placement
     - -27.3 ps
     - -1,199 ps
     - \-
     - \-
     - \-
     - 4,699 um2, 58%
     - `partition_fp_adders.rst`, `bank_partition_place.txt`
   * - top, least-delay mapping
     - tau_top, 1eb6d5f (partitions with four adders)
     - detailed placement
     - -116.6 ps
     - -44.6 ns
     - \-
     - \-
     - \-
     - die 280.6 x 233.8 um
     - `top_synthesis_mapping.rst`
   * - top, default mapping at 750 ps
     - tau_top, feebaf4
     - detailed placement
     - -222.5 ps
     - -160.7 ns
     - \-
     - \-
     - \-
     - die 260.2 x 216.8 um, 55.1% of rows
     - `tau_top_place.txt`, `top_return_stage.rst`
   * - top, return stage reworked, no setup repair
     - tau_top, 8b59ff0
     - detailed placement
     - -142.5 ps
     - -21.0 ns
     - \-
     - \-
     - \-
     - die 260.2 x 216.8 um, 50.1% of rows
     - `top_return_stage.rst`
   * - top, with setup repair
     - tau_top, e67a898
     - detailed placement
     - -19.4 ps
     - -24.3 ps
     - \-
     - \-
     - \-
     - die 260.2 x 216.8 um, 50.1% of rows
     - `top_return_stage.rst`, `tau_top_place.txt`
   * - partition, clock tree and global route
     - bank_partition, 158043c
     - clock tree; global route stopped
     - -41.3 ps
     - -6,764 ps
     - +8.2 ps (FF)
     - 5,580
     - \-
     - 5,093 um2, 63%
     - `partition_cts_route.rst`, `bank_partition_route.txt`
   * - partition, macros in two columns against the west edge
     - bank_partition, 8ff15f3
     - clock tree; trial global route
     - -66.1 ps
     - -10.5 ns
     - 0.0 ps (3,240 hold buffers)
     - 11 cells
     - \-
     - 5,062 um2, 62%
     - `partition_macro_floorplan.rst`
   * - top, clock tree trials on the partition's tree models
     - tau_top, 42df79e
     - clock tree
     - -119.3 ps
     - -25.8 ns
     - -76.6 ps (14,422 hold buffers)
     - \-
     - \-
     - \-
     - `top_clock_tree.rst`
   * - partition, first routed pass from a clean build
     - bank_partition, 44bff22
     - global route, repaired
     - -105.8 ps
     - -25.3 ns
     - -1.7 ps
     - 0
     - \-
     - 5,094 um2, 63%
     - `partition_route.rst`
   * - top, placed from a clean build
     - tau_top, 5ad9637
     - detailed placement
     - +2.3 ps
     - 0 ps
     - \-
     - \-
     - \-
     - die 260.2 x 216.8 um, 50.1% of rows
     - `tau_top_place.txt`
   * - top, clock tree with group-wise scan and delay cells
     - tau_top, 5ad9637
     - clock tree
     - -118.2 ps
     - -29.0 ns
     - -13.7 ps FF, -27.4 ps SS (3,049 hold cells)
     - \-
     - \-
     - \-
     - `top_route.rst`
   * - top, global route without repair
     - tau_top, 5ad9637 and the global-route changes after it
     - global route
     - -330.8 ps
     - -44.6 ns
     - -123.9 ps
     - 1,960 tracks
     - \-
     - \-
     - `top_route.rst`
   * - top, detailed route bounded at two iterations
     - tau_top, 2e375ad
     - detailed route
     - \-
     - \-
     - \-
     - 1,960 tracks
     - 10,923 markers
     - \-
     - `top_route.rst`
   * - partition, detailed route bounded at 20 iterations
     - bank_partition, 9000082
     - detailed route, extracted
     - -89.0 ps (flow), -97.1 ps (sign-off)
     - -20.0 ns (flow), -21.6 ns (sign-off)
     - -0.97 ps (sign-off, FF)
     - 0
     - 44 markers
     - 3,924 um2 of cells, 62.8%
     - `partition_route.rst`, `signoff.rst`
   * - top, detailed route bounded at two iterations, second run
     - tau_top, 9000082
     - detailed route, extracted
     - -411.1 ps
     - -66.3 ns (flow), -73.4 ns (sign-off)
     - -103.4 ps (FF)
     - 1,960 tracks
     - 10,923 markers (10,297 in sign-off)
     - 79.6% of rows
     - `top_route.rst`, `signoff.rst`
   * - sign-off runs and flat timing
     - both levels, 9000082 (configuration 1eb102b for the top's structure and crossings)
     - sign-off
     - flat -411.1 ps
     - flat -150.8 ns
     - flat -103.4 ps (FF)
     - \-
     - \-
     - \-
     - `signoff.rst`
   * - top, placed and routed globally with scan enable buffered, tree on the routed partition's views
     - tau_top, 15fb522
     - global route, no repair
     - -488.7 ps (placed +2.9 ps, tree repaired -143.0 ps)
     - -67.1 ns
     - -263.2 ps (tree repaired -4.5 ps, 5,357 hold buffers)
     - 1,837 tracks
     - \-
     - \-
     - `top_route.rst`
   * - partition from a clean checkout (make signoff), detailed route bounded at 20 iterations
     - bank_partition, 5a7b66a
     - sign-off
     - -97.3 ps
     - -19.8 ns
     - -0.72 ps (FF)
     - 0
     - 223 markers, 4 DRC markers (M4.S.2)
     - 3,929 um2 of cells, 62.9%
     - `signoff.rst`, `partition_route.rst`
   * - partition, partial placement blockage at the east pin edge (two variants)
     - bank_partition, 5a7b66a and a scratch change
     - global route, repaired
     - -202.3 and -212.7 ps (clean build -105.4 ps)
     - -42.2 and -40.9 ns
     - 0.0 ps
     - 0
     - \-
     - 62%
     - `partition_route.rst`
   * - top, placed, routed globally without the tree to read the router's capacity
     - tau_top, 5a7b66a
     - global route (five congestion iterations)
     - \-
     - \-
     - \-
     - 667 tracks
     - \-
     - \-
     - `top_route.rst`
   * - partition, repair on the routed block (scratch)
     - bank_partition, d56b2da's ``flow/partition/eco.tcl`` on 5a7b66a's routed database
     - detailed route, stopped after five iterations
     - \-
     - \-
     - \-
     - \-
     - 2,795 after five iterations (9,514 after the first)
     - \-
     - `partition_eco.rst`
   * - top, abstract without its M5 obstruction, M5 blocked by the top
     - tau_top, 73b2af3
     - global route, no repair
     - -206.3 ps
     - -61.1 ns
     - -150.5 ps (FF)
     - 152 tracks (clean build 1,854)
     - \-
     - \-
     - `top_route_capacity.rst`
   * - top, supply mesh variants (scratch static drop on the clean build's routed top)
     - tau_top, 5a7b66a's layout with each grid
     - static IR drop
     - \-
     - \-
     - \-
     - 106 to 1,148 tracks by variant
     - \-
     - \-
     - `top_power_grid.rst`
   * - top, mesh at 5.4 um (spine stacks of two rows), spread pins, feedthrough between M8 straps
     - tau_top, 9c5b3e8 (two-row variant)
     - global route, no repair
     - -516.2 ps
     - -59.2 ns
     - -232.8 ps (FF)
     - 210 tracks
     - \-
     - \-
     - `top_route_capacity.rst`
   * - top, clock tree as a structure (trunk, regions, gate copies at group roots)
     - tau_top, 95ec291 on 73b2af3's floorplan
     - global route, no repair
     - -166.4 ps
     - -25.0 ns
     - -31.5 ps (FF)
     - 0
     - \-
     - \-
     - `top_clock_structure.rst`
   * - partition, timing model from its own timing at each pin
     - bank_partition, f54dbe2 on 5a7b66a's routed partition
     - hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `partition_timing_model.rst`
   * - partition, pin edge, pair clock tree, budgets from the top (runs 3, 4, 5, 8 and 10)
     - bank_partition, 2282a76 to d4f4a7b (run 8 is 3250bc3, run 10 d4f4a7b)
     - global route, repaired
     - -82.1, -82.6, -89.1, -83.3, -88.2 ps
     - -19.3, -18.1, -17.4, -17.1, -17.2 ns
     - -9.2, 0.0, 0.0, 0.0, 0.0 ps (1,625, 1,205, 1,291, 1,294, 1,259 hold buffers)
     - 0
     - \-
     - 61%, 60%, 60%, 60%, 60%
     - `partition_closure.rst`
   * - top, clock structure with the 5.4 um mesh and the corrected partition model
     - tau_top, 9146dc6
     - global route, no repair
     - -540.9 ps
     - -181.6 ns
     - -21.3 ps (FF)
     - 79 tracks
     - \-
     - \-
     - `top_clock_structure.rst`
   * - partition, ECO first round (``make partition-eco``, scratch)
     - bank_partition, 977e0a6's ECO on 5a7b66a's routed database
     - detailed route, 21 iterations
     - -81.6 ps
     - -16.96 ns
     - -5.93 ps (FF)
     - \-
     - 11 router markers
     - \-
     - `partition_eco.rst`
   * - partition, ECO second round, hold alone at 2 ps of margin (scratch)
     - bank_partition, a4fcc6f's ECO on the first round's database
     - detailed route, 5 iterations
     - -81.6 ps
     - -16.95 ns
     - +2.03 ps (FF), +1.50 ps (SS)
     - \-
     - 0 router markers
     - \-
     - `partition_eco.rst`
   * - top, ECO to the incremental global route (``make top-eco-unrouted``, scratch)
     - tau_top, 977e0a6's ECO on 5a7b66a's routed database
     - global route of the ECO's 1,940 nets, with congestion
     - \-
     - \-
     - \-
     - GRT-0115
     - \-
     - \-
     - `top_eco.rst`
   * - partition, closure flow judged by sign-off
     - bank_partition, de7cb6f
     - sign-off
     - -76.4 ps
     - -9.4 ns
     - -43.2 ps (FF, shift mode)
     - 0
     - 0
     - 60.6%
     - `signoff.rst`
   * - partition, sign-off with the shift mode's minima
     - bank_partition, fbaf251 (databases of de7cb6f's flow)
     - sign-off
     - -76.4 ps
     - -9.4 ns
     - +0.23 ps (FF)
     - \-
     - 0
     - 60.6%
     - `signoff.rst`
   * - top, second run on the closure flow
     - tau_top, 11a7861 (sign-off in a checkout of 36bb970)
     - sign-off
     - -153.0 ps
     - -68.1 ns
     - -38.5 ps (SS), -31.2 ps (FF)
     - 90
     - 18 router markers, 240 DRC
     - \-
     - `signoff.rst`
   * - partition, clean build of 9865eb6 (``make signoff``)
     - bank_partition, 9865eb6
     - sign-off
     - -78.2 ps
     - \-
     - +1.2 ps
     - \-
     - 0
     - 60.6%
     - `signoff.rst`
   * - top, clean build of 9865eb6 (``make signoff``)
     - tau_top, 9865eb6
     - sign-off
     - -263.5 ps
     - -56.7 ns
     - -18.0 ps (SS), -20.6 ps (FF)
     - \-
     - 21 router markers, 220 DRC
     - 79.5%
     - `signoff.rst`
   * - partition, adders' operand registers
     - bank_partition, a5de826
     - global route
     - -41.1 ps
     - -3,634 ps
     - met
     - \-
     - \-
     - \-
     - `partition_operand_register.rst`
   * - partition, setup repair at global route on every endpoint
     - bank_partition, 023f559
     - sign-off
     - -3.3 ps
     - -5.9 ps
     - +7.8 ps
     - \-
     - 0
     - 8,559.6 um2 die
     - `partition_operand_register.rst`
   * - partition, outline held
     - bank_partition, a065c80
     - sign-off
     - -7.4 ps
     - -7.4 ps
     - met
     - \-
     - 0
     - \-
     - `partition_operand_register.rst`
   * - top, 8-row partition stacks, no channel straps (global route only)
     - tau_top, 07f193d with 023f559's partition
     - global route
     - -241.9 ps
     - -35.1 ns
     - -34.5 ps
     - 0
     - \-
     - \-
     - `partition_operand_register.rst`
   * - top, the same with repair at global route
     - tau_top, 07f193d with 023f559's partition
     - global route, after repair
     - -103.5 ps
     - -31.1 ns
     - -3.2 ps
     - 0
     - \-
     - \-
     - `partition_operand_register.rst`
   * - top on the held-outline partition, repair at global route (route killed, out of memory)
     - tau_top, 6a82715 with a065c80's partition
     - global route, after repair
     - -299.2 ps
     - -42.2 ns
     - met
     - 0
     - \-
     - \-
     - `partition_operand_register.rst`
   * - partition with far-sink clock buffers, after its ECO
     - bank_partition, cace657
     - sign-off
     - +3.1 ps
     - 0
     - +0.2 ps (FF)
     - 0
     - 0
     - 8,504.6 um2 die, 60.0%
     - `partition_far_sinks.rst`
   * - top on the 8-row stacks, legalization at global route without padding
     - tau_top, 9cfb1e8 with b35d44e's partition
     - sign-off
     - -156.0 ps
     - -44.5 ns
     - -25.7 ps (FF)
     - 0
     - 1 router marker; 2 DRC; 1 LVS short group
     - \-
     - `top_route_grid.rst`
   * - top with the return queue's entry gates changed
     - tau_top, 4bd1a0a with 4a15c86's partition
     - global route, after repair
     - -92.8 ps
     - -5.3 ns
     - -221.6 ps (FF)
     - 2 tracks on M6 after the first route
     - \-
     - \-
     - `top_route_grid.rst`
   * - top grid with M5 blocked over the partitions before pdngen
     - tau_top, 9f4a62d
     - detailed placement (scratch drop estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_grid_blockage.rst`
   * - top with the south queue pair flipped and registers held in legalization
     - tau_top, 1a3e239
     - global route, after repair
     - -63.1 ps
     - -3.2 ns
     - -20.5 ps (FF, repair's estimate)
     - 0
     - \-
     - \-
     - `top_queue_clock.rst`
   * - partition, built from an empty build directory
     - bank_partition, 1a3e239
     - sign-off (SIGNOFF PASS)
     - +3.1 ps
     - 0
     - +0.2 ps (FF)
     - 0
     - 0
     - 8,504.6 um2 die, 60.0%
     - `build_1a3e239.rst`
   * - top, built from an empty build directory
     - tau_top, 1a3e239
     - sign-off
     - -110.0 ps
     - -9.2 ns
     - -10.8 ps (FF)
     - 0
     - 0 router markers; 0 DRC; LVS clean
     - 56,408 um2 die
     - `build_1a3e239.rst`
   * - top ECO on the routed top, unchanged nets keep their wires
     - tau_top, 1a3e239 (ECO stage before 4b162c1)
     - ECO detailed route, stopped (DRT-1231 three times)
     - -97.0 ps (repair's estimate)
     - \-
     - +2.0 ps (repair's estimate)
     - \-
     - 18,914 markers at 80% of the first iteration
     - \-
     - `top_eco.rst`
   * - top ECO, every wire taken off, incremental global route
     - tau_top, 1a3e239 (ECO stage before 4b162c1)
     - ECO routed and extracted
     - -498.7 ps
     - \-
     - -9.5 ps (FF)
     - congestion (GRT-0115)
     - 0 router markers
     - \-
     - `top_eco.rst`
   * - top ECO, every wire taken off, routed again whole
     - tau_top, 1a3e239 (ECO stage of 4b162c1)
     - ECO routed and extracted
     - -209.1 ps
     - -12.6 ns
     - -17.6 ps (FF)
     - 0
     - 0 router markers
     - \-
     - `top_eco.rst`
   * - top with an input slew limit in the abstract and the views, from the floorplan
     - tau_top, 1a3e239 with the limit (scratch build folder)
     - global route, setup repair (stopped)
     - -213.8 ps
     - \-
     - \-
     - 98 tracks
     - \-
     - \-
     - `top_model_slew.rst`
   * - top global route with the limited views and setup repair over every endpoint, on 1a3e239's clock-tree database
     - tau_top, 1a3e239 (scratch copy of the stage)
     - global route, after repair
     - -50.0 ps
     - -1.4 ns
     - -10.5 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_model_slew.rst`
   * - top with the limited views from the clock tree on, setup repair over every endpoint at global route
     - tau_top, 1a3e239 with the limit (copy of the build folder)
     - global route, after repair
     - -107.2 ps
     - -11.3 ns
     - -10.7 ps (repair's estimate)
     - \-
     - \-
     - \-
     - `top_model_slew.rst`
   * - top with the limited views at global route only, routed
     - tau_top, 1a3e239 (scratch copies of the stages)
     - detailed route, extracted (route stage's figures)
     - -88.2 ps
     - -3.6 ns
     - -11.0 ps (FF)
     - 0
     - 0 router markers
     - \-
     - `top_model_slew.rst`
   * - top global route with repair's far buffers taken off and the route made again, on 1a3e239's clock-tree database
     - tau_top, 1a3e239 (scratch copy of the stage)
     - global route, after repair
     - -49.0 ps
     - -3.4 ns
     - -4.7 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_model_slew.rst`
   * - top global route with repair's far buffers taken off, routed
     - tau_top, 1a3e239 (scratch copies of the stages)
     - detailed route, extracted (route stage's figures)
     - -82.4 ps
     - -8.1 ns
     - -19.2 ps (SS)
     - 0
     - 0 router markers
     - \-
     - `top_model_slew.rst`
   * - top global route with resistance-aware layers (20% critical), worst-endpoint repair, on 1a3e239's clock-tree database
     - tau_top, 1a3e239 (copy of the build directory)
     - global route, after repair
     - -32.0 ps
     - -0.18 ns
     - -1.7 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_route_layers.rst`
   * - the same with setup repair over every endpoint (the flow's stage from then on)
     - tau_top, 1a3e239 (copy of the build directory)
     - global route, after repair
     - -25.6 ps
     - -0.03 ns
     - -3.2 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_route_layers.rst`
   * - the same with repair's far buffers taken off
     - tau_top, 1a3e239 (copy of the build directory)
     - global route, after repair
     - -25.2 ps
     - -0.03 ns
     - -3.5 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_route_layers.rst`
   * - the same with the partition's input slew limit at global route
     - tau_top, 1a3e239 (copy of the build directory)
     - global route, after repair
     - -139.6 ps
     - -1.4 ns
     - 0.0 ps (repair's estimate)
     - 3 tracks
     - \-
     - \-
     - `top_route_layers.rst`
   * - top global route with resistance-aware layers (50% critical), every endpoint
     - tau_top, 1a3e239 (copy of the build directory)
     - global route, after repair
     - -134.1 ps
     - -0.31 ns
     - 0.0 ps (repair's estimate)
     - 0
     - \-
     - \-
     - `top_route_layers.rst`
   * - top with resistance-aware global route (20%), routed by the flow
     - tau_top, 29b4bf7 (stages to the clock tree from the build of 1a3e239, same inputs)
     - detailed route, extracted (route stage's figures)
     - -97.5 ps
     - -5.3 ns
     - -7.7 ps (SS), -0.8 ps (FF)
     - 0
     - 3 router markers (1 short to VSS)
     - \-
     - `top_route_layers.rst`
   * - top of 29b4bf7 signed off (``--record``, ``--release``)
     - tau_top, 29b4bf7 (stages to the clock tree from the build of 1a3e239, same inputs)
     - sign-off
     - -97.5 ps
     - -5.5 ns
     - -5.6 ps (SS), met at FF
     - 0
     - 3 router markers, 1 short; DRC passes
     - \-
     - `top_route_layers.rst`
   * - top global-route database of 29b4bf7 estimated with layer RC fitted to its route's extraction (query session)
     - tau_top, 29b4bf7 (build directory)
     - global route, estimate only
     - -72.3 ps
     - -5.6 ns
     - \-
     - 0
     - \-
     - \-
     - `top_layer_rc.rst`
   * - top global route with the fitted layer RC (flow/top/layer_rc.tcl)
     - tau_top, fc96646 (copy of the build directory of 29b4bf7)
     - global route, after repair
     - -79.6 ps
     - -4.9 ns
     - +12.4 ps (SS), +7.6 ps (FF) (repair's estimate)
     - 0
     - \-
     - \-
     - `top_layer_rc.rst`
   * - the same with repair_design again after legalization
     - tau_top, fc96646 (copy of the build directory)
     - global route, after repair
     - -80.2 ps
     - -8.4 ns
     - \-
     - 0
     - \-
     - \-
     - `top_layer_rc.rst`
   * - top with the fitted layer RC, routed by the flow
     - tau_top, fc96646 (copy of the build directory of 29b4bf7)
     - detailed route, extracted (route stage's figures)
     - -76.2 ps
     - -3.3 ns
     - -2.4 ps (SS), -9.2 ps (FF)
     - 0
     - 1 router marker (M3 spacing to VSS)
     - \-
     - `top_layer_rc.rst`
   * - top of c29c0ee signed off (``--record``, ``--release``)
     - tau_top, c29c0ee (copy of the build directory of 29b4bf7)
     - sign-off
     - -76.2 ps
     - -3.4 ns
     - -4.9 ps (FF), met at SS and TT
     - 0
     - 0 router markers; DRC and LVS pass
     - \-
     - `top_layer_rc.rst`
   * - top of 6934c54 placed (exact tile heads)
     - tau_top, 6934c54
     - detailed placement
     - -52.2 ps
     - -333 ps
     - \-
     - \-
     - \-
     - \-
     - `top_repairs.rst`
   * - top of 14fbee2 (a new tile head counts as requesting), empty build directory
     - tau_top, 14fbee2
     - global route
     - -73.4 ps
     - -6.8 ns
     - met
     - 0
     - \-
     - \-
     - `top_repairs.rst`
   * - top of 14fbee2 with fitted signal wire RC from placement on (dropped)
     - tau_top, 14fbee2 and a local change
     - global route, first route
     - -309.5 ps
     - -10.4 ns
     - -88.3 ps
     - 17 tracks
     - \-
     - \-
     - `top_repairs.rst`
   * - top of 14fbee2 signed off (``--record``, pending list of b5fecef)
     - tau_top, 14fbee2, empty build directory
     - sign-off
     - -64.1 ps
     - -5.2 ns
     - -11.4 ps (SS), -8.1 ps (TT), -6.0 ps (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - \-
     - `top_repairs.rst`
   * - top of 14fbee2 signed off again (``--record``, pending list of 8c53b04)
     - tau_top, 14fbee2, empty build directory
     - sign-off
     - -64.1 ps
     - -5.2 ns
     - -11.4 ps (SS), -8.1 ps (TT), -6.0 ps (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - \-
     - `top_repairs.rst`
   * - partition of 14fbee2 signed off again on the RTL of 1f428b3 (``--record``)
     - bank_partition, 1f428b3 (netlist of 14fbee2)
     - sign-off
     - +3.1 ps
     - 0
     - +0.2 ps (FF)
     - \-
     - DRC and LVS pass
     - 8,504.6 um2 die
     - `top_hold_eco.rst`
   * - top of 14fbee2, post-route ECO routed again whole from the kept global routes (dropped)
     - tau_top, 2930826 on the route of 14fbee2
     - detailed route, extracted (ECO's session)
     - -360.9 ps
     - -10.2 ns
     - -14.1 ps (FF, ECO's session)
     - \-
     - 0 router markers
     - \-
     - `top_hold_eco.rst`
   * - top of 14fbee2, hold-only post-route ECO keeping the unchanged nets' wires (not clean)
     - tau_top, flow of 0b5e778 with slew and setup repair off, on the route of 14fbee2
     - detailed route, extracted (sign-off's reading order, by hand)
     - -64.3 ps
     - -5.3 ns
     - +4.8 ps (SS), +2.7 ps (TT), +1.3 ps (FF)
     - \-
     - 837 router markers
     - \-
     - `top_hold_eco.rst`
   * - top of 14fbee2, post-route ECO keeping every wire (SLVT swaps, 38 hold cells)
     - tau_top, dbc84ec on the route of 14fbee2
     - detailed route, extracted, signed off
     - -64.0 ps
     - -4.7 ns
     - +5.5 ps (SS), +8.6 ps (TT), +4.5 ps (FF)
     - \-
     - DRC and routing pass in sign-off
     - \-
     - `top_local_eco.rst`
