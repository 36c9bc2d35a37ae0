# Arrowroot-TAU

Arrowroot-TAU is the image-atomic unit of a tile-based GPU shader core, in ASAP7 at 1.1 GHz. It holds a 16 KB tile
(32 x 32 pixels at 128 bits) in 16 SRAM banks and executes shader image atomics beside them: integer add, signed and
unsigned min and max, compare-exchange, and FP32 add, min and max, each returning the old value. One 8-lane half-wave
enters per cycle; a combiner merges integer lanes that hit one word, a dispatcher splits the rest into passes with at
most one operation per bank, and every bank runs its read-modify-write in a one-cycle ALU loop, so dependent atomics
to one word issue on consecutive cycles. A tile port fills and resolves the tile at 256 bits per cycle through the same
bank pipelines, and an AHB-Lite slave on the fabric clock holds the control registers and event counters.

The block is built in two levels: four hardened copies of `bank_partition` (four bank slices and four
`fakeregfile_128x64` macros each) in a 2 x 2 around a central spine that holds `tau_top`'s own logic and the four
return-queue macros.

![Routed tau_top](runs/tau_top_route.png)

The picture is the routed top (partitions as abstracts with their pins' wires, the spine between them) of commit
`14fbee2`, built from an empty build directory, after the post-route ECO of commit `dbc84ec` (`runs/top_local_eco.rst`); `runs/bank_partition_route.png` is the partition of the
build of commit `1a3e239` from an empty build directory (`runs/build_1a3e239.rst`), and `runs/tau_top_place.png` the placed top of the clean build of `5a7b66a`. The
specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes
`doc/integration.rst`.

## Status

The design is **not signed off**: the partition is, the top is not. The RTL of the top changed in commits `3171724`,
`6934c54` and `14fbee2` (the acceptance guarantee judges each tile queue by whether its head can request in the next
cycle, and STATUS never reads 0x2 across a core reset that drops work). Both levels were then built with that RTL
from an empty build directory on a new machine, stage by stage with `make partition-final`, `make top-place` and
`make top-final` (`runs/top_repairs.rst`). Commit `dbc84ec` turned on the top's post-route ECO (`TOP_ECO = 1`),
which keeps every wire of the routed top: it reads timing as sign-off does, takes 226 cells to SLVT after the
detailed route, and puts 38 hold cells at the own pins of the endpoints that read less than 6 ps of hold, so that
only 76 short nets are routed again. It ran in the build directory of `14fbee2` (whose synthesized netlists equal
those of the RTL of `1f428b3`, which changed only comments), and both levels were signed off there
(`runs/top_local_eco.rst`). The other commits after `14fbee2` change the bench, the checks, the documents, the
records and comments in the RTL.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `bank_partition` (build of `14fbee2`) | **SIGNOFF PASS**, 28 passed (again after commit `dbc84ec`) | **SIGNOFF PASS**, 29 passed (again after commit `dbc84ec`) |
| `tau_top` (build of `14fbee2`, ECO of `dbc84ec`) | SIGNOFF FAIL, 25 passed; failed: slack, levels; open: ir, electrical | not run on this build |

The top's run failed `slack` only on the pending list's rows for hold and for output setup at `ft_out[134]`,
under which nothing fails any more (the rows are gone from `signoff/pending`), and `levels` because the partition's
`--release` report predates the comment change in `rtl/fp32_minmax.sv` (commit `1f428b3`). With the pending list
updated, `signoff run --only slack` reads slack open on setup alone (SIGNOFF PARTIAL), and with the partition's
`--release` run made again (SIGNOFF PASS, 29 passed) `signoff run --only levels` passes (SIGNOFF PARTIAL). What stays
open at the top: setup (-64.0 ps at SS, 335 endpoints, TNS -4.7 ns, on the return assembler's path into `ret_data`
and the return queue) and slew (254 pins at SS, worst 0.631 ns). Hold passes at SS, TT and FF in both modes (+5.5,
+8.6 and +4.5 ps), output setup passes (+55.5 ps at `ft_out[134]`), and routing, DRC, LVS, capacitance, port skew
and clock slew (50.7 ps at TT) pass; the partition's figures equal those of the build of `1a3e239` (setup +3.1 ps,
hold +0.2 ps at FF). IR drop as sign-off computes it stays a `tool:` row (4.17% and 4.49% again), with `make
check-top-ir` passing at 1.44% and 1.83% on the top after the ECO. Release 1.0 (`doc/release.rst`) stays on the build of `1a3e239`, whose RTL predates the repairs.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. Each run has a record in `runs/` and a row in
`runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both levels of the build of `14fbee2` (`runs/top_repairs.rst`) |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload`, build of `14fbee2` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks, on RTL and on the final netlists | sign-off bench and gatesim, both levels of the build of `14fbee2` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: +3.1 ps at SS, after its post-route ECO (builds of `14fbee2` and `1a3e239`) | `runs/top_repairs.rst`, `runs/build_1a3e239.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted, after the post-route ECO: -64.0 ps at SS (335 endpoints, TNS -4.7 ns), TT and FF met; output setup met (+55.5 ps at `ft_out[134]`); before the ECO -64.1 ps and -7.8 ps at `ft_out[134]` (-76.2 ps and output setup met on the top of `c29c0ee`; -110.0 ps and -12.2 ps in the build of `1a3e239`, the release) | `runs/top_local_eco.rst`, `runs/top_repairs.rst`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Flat timing | met in every mode and corner | build of `14fbee2` with the top's post-route ECO: fails only func SS setup (-64.0 ps, TNS -4.7 ns); hold passes in every mode and corner (+4.3 ps shift SS to +12.1 ps func TT), where before the ECO it failed in every one (-2.9 ps func FF to -14.6 ps shift SS); model vs flat: setup within 25.7 ps, hold within 51.8 ps, no pin hidden | `make check-flat-timing`, `runs/top_local_eco.rst`, `runs/top_repairs.rst` |
| Hold | met at FF | partition: +0.2 ps at FF; top after the post-route ECO: +4.5 ps at FF (+5.5 ps at SS, +8.6 ps at TT), in both modes; before it -6.0 ps at FF (-11.4 ps at SS, -8.1 ps at TT) from the `ft_in` ports into the feedthrough's first flops; -4.9 ps at FF on the top of `c29c0ee`, -10.8 ps in the build of `1a3e239` | `runs/top_local_eco.rst`, `runs/top_repairs.rst`, `runs/build_1a3e239.rst` |
| Routing, DRC, LVS | clean | partition clean; top of `14fbee2` with the post-route ECO: sign-off's routing, DRC and LVS pass, 0 antenna violations; the ECO's route reports the 235 router markers of its two stopped attempts, none of which the router's own check finds in the written database beside those it also finds in the route stage's (`runs/top_local_eco.rst`); tops of `c29c0ee` and `1a3e239` (the release) clean | `runs/top_local_eco.rst`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Global route overflow, top | none | 0 tracks (build of `14fbee2`, route stage; the post-route ECO routed its 76 nets incrementally on that route) | `runs/top_repairs.rst`, `runs/top_local_eco.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit; top by sign-off 4.17% VDD, 4.49% VSS on the builds of `1a3e239`, `29b4bf7`, `c29c0ee` and `14fbee2` (before and after the top's post-route ECO), only at the partitions' feed nodes (a `tool:` row); with each partition's current along its straps (`make check-top-ir`, build of `14fbee2` with the ECO) 1.44% and 1.83% | `runs/top_local_eco.rst`, `runs/top_route_layers.rst`, `runs/build_1a3e239.rst`, `runs/top_grid_blockage.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition within every limit (clock slew 58.9 ps at TT); top of `14fbee2` with the post-route ECO: clock slew 50.7 ps, port skew met, 254 pins over the slew limit at SS (worst 0.631 ns; 448 and 0.666 ns before the ECO), none over capacitance (top of `c29c0ee`: 61.5 ps and 415 pins) | `runs/top_local_eco.rst`, `runs/top_repairs.rst`, `runs/top_layer_rc.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.0% routed (the check allows 60% and fails by less than 0.05 points), builds of `1a3e239` and `14fbee2` | `make check-floorplan`, `runs/build_1a3e239.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass; channel between the partition rows 7.86 um, and the top's floorplan check passes on the final top of `14fbee2`, again after the post-route ECO | `runs/build_1a3e239.rst`, `make check-floorplan LEVEL=tau_top` |
| SLVT share | at most 25% of cells | partition 12.8%, all levels 11.0% with the top's post-route ECO (10.9% before it) | `make check-vt-*`, `runs/top_local_eco.rst` |
| Cells, partition | about 24,000 | 26,777 synthesized, 31,132 routed (builds of `14fbee2` and `1a3e239`) | `runs/top_repairs.rst`, `runs/build_1a3e239.rst` |
| Cells, top own | about 20,000 | 50,898 synthesized (2.5 times the estimate, within the size check), 59,477 routed, 59,515 with the post-route ECO's 38 hold cells (`make check-vt-tau_top` on the final top) | `runs/top_repairs.rst`, `runs/top_local_eco.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 712; top 30 chains, 23,395 flops, longest 918 (again after the top's post-route ECO, which put a hold cell on one scan input) | `make check-scan-*`, `runs/top_repairs.rst`, `runs/top_local_eco.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL; the bench (signoff `bench`, `gatesim` and `mutants` pass at both levels), with the runs `stall_credit` (100
half-waves in 100 cycles while tile reads wait without a read buffer credit; 132 cycles on the RTL of `33635ac`) and
`status_reset` (STATUS read every fab_clk cycle across 24 core resets with work in flight, on synchronizers that may
resolve a cycle late; 0x2 read 3 to 9 times on `33635ac`), and checks bound into the RTL that no tile head requests
unpredicted and no half-wave is taken without room;
equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift, floorplan
(both levels) and Vt checks, each seen to fail on a bad input; the partition's sign-off (SIGNOFF PASS, and with `--release`), on the build of `14fbee2`; the
top's routing, DRC, LVS, capacitance, port skew and clock slew by sign-off on the build of `14fbee2`, and its hold
(SS, TT and FF) and output setup after the post-route ECO of `dbc84ec`, with flat hold in every mode and corner (and its
routing, DRC, LVS and clock slew on the build of `1a3e239`, the release); the top's floorplan check on its final
database; the top's `make check-top-ir`; its macros inside the die, its port buffers and its antenna check (a
stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's global-route
overflow; the top grid's M5 straps, which a check in the power-grid stage keeps out of the partitions
(`runs/top_grid_blockage.rst`). The partition's timing model against the partition's own timing (`make check-timing-model`) passes at SS, TT and FF on the build of `14fbee2`: 6,904 checks a corner, none more than 2 ps apart. CI passes 14 of 14 in a fresh clone of commit `dbc84ec` (35 min 31 s, beside the top's sign-off run), passed 14 of 14 in ones of `0b5e778` (29 min 0 s) and `bb82fa5` (30 min 2 s), and passed 11 of 11 in ones of `5b5f78c` (16 min 36 s), `1dc8189` (16 min 43 s), `78eec28` (14 min 4 s), `6ff6229` (16 min 22 s) and `1a3e239` (15 min 48 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Top setup, -64.0 ps at SS after the post-route ECO (335 endpoints, TNS -4.7 ns, worst
  `u_return_assembler.g_stage[4].stage_head[2]` to `ret_data[61]`); -64.1 ps before it, -76.2 ps on the top of
  `c29c0ee`, -97.5 ps on `29b4bf7` and -110.0 ps on `1a3e239`. Global route (with the per-layer RC fitted to a
  routed top, `flow/top/layer_rc.tcl`) read -73.4 ps, and repair there stops on the return assembler's
  prefix-apply adder and its wire of about 110 um north into the return queue (`ret_data`, the queue macros'
  `wdata_in`, `pre_data`). Repair again after legalization, a 100 um wire limit (`runs/top_layer_rc.rst`), a
  tighter ABC target and fitted signal wire RC from placement on (`runs/top_repairs.rst`) ended no better; taking
  the cells of the 1,197 worst setup paths to SLVT on the routed top gained 1.2 ps (`runs/top_local_eco.rst`); the
  next step is the placement of the assembler's last stage by the queue. The partition's timing model carries no
  slew limit on its inputs (`runs/top_model_slew.rst`).
- Top slew: 254 pins at SS after the post-route ECO (worst 0.631 ns at `e1_operand[135]`), from 448; the ECO only
  takes drivers to SLVT, which keeps every wire, and the rest need buffers or larger drivers, which route their
  nets again. Sign-off at the top does not see the partition inputs over 320 ps (the model has no limit there);
  flat timing shows them at the partitions' input buffers.
- The top's post-route ECO reports 235 router markers at the end of its route: the router stopped twice on a scan
  flop's SE pin without access point (DRT-1231), the stage took that net's wires off and ran again, and the
  router kept the stopped attempts' markers. Its own check finds none of them that it does not also find in the
  route stage's database, and sign-off's routing and DRC pass, but the stage's report still lists them
  (`runs/top_local_eco.rst`). The ECO's hold cells are chosen by the cells' light-load delays at 70%; the
  endpoints can gain less than that (in a trial with the new nets not yet routed, `u_feedthrough.stage1[6]` read +4.2
  ps at FF in shift mode against the 6 ps target).
- The flow's other stages still read the SDC before the parasitics and with several corners, so their port
  figures can be off sign-off's by about 15 ps either way (`runs/top_hold_eco.rst`); the ECO's timing reads the
  parasitics first, a corner and a mode a session, and equals sign-off's.
- The top's IR item: sign-off feeds each partition's whole current at the midpoints of its supply straps and reads
  4.17% and 4.49%; a `tool:` row, with `make check-top-ir` (current along the partitions' straps) passing at 1.44% and
  1.83%. The item passed in a run that lacked the partition's power, where it should have failed.
- The partition's utilization, 60.0% routed by the floorplan check against 60% (it fails by less than 0.05 points);
  its margins are small (setup 3.1 ps, hold 0.2 ps, clock slew 1.1 ps).
- Port budgets: `make check-budgets` fails in functional mode on the build of `14fbee2` with the top's post-route
  ECO: inputs up to 651.9 ps after the edge (5 ports, worst `u_part1/scan_in[2]`; 681.6 ps and 9 ports before the
  ECO) and outputs needed up to 597.8 ps before it (71 ports, worst `u_part1/rsp_data[138]`; 635.4 ps and 83 before)
  against the partition SDC's 500 ps; shift mode passes (1,726 port budgets).
- Flat timing on the build of `14fbee2` with the top's post-route ECO fails only at func SS on setup (-64.0 ps, TNS
  -4.7 ns), the top's setup item; hold passes in every mode and corner. The model is optimistic against flat timing
  by at most 25.7 ps of setup and 51.8 ps of hold, and no pin misses flat timing while passing the model
  (`runs/top_local_eco.rst`).
- The acceptance guarantee counts a tile access accepted into the head of its queue as requesting, so such an
  access that then waits behind an older access of the other queue costs one acceptance cycle; the exact version
  missed setup at `req_ready` by 52.2 ps at placement (`runs/top_repairs.rst`).
- Mutants meet both bars at both levels, but the partition's survivors have no test that can tell them from the
  design: in the bank slice, write and read enables stuck on that only rewrite a row with the data it already holds
  or add idle reads, a kind that the dispatcher never sends, and the reset of `result_valid`, whose only effect is a
  write that the specification allows after a core reset.
- The top's own timing model (`flow/top/views.tcl`) is still written the old way, not from the top's timing at each
  pin as the partition's is.

## Hand-off

The hand-off to chip integration is described in `doc/integration.rst` (clocks, resets, pins, feedthrough, power,
scan, the partition's timing model against flat timing, and the latency of each bank), and the draft of release 1.0,
which is not signed off, in `doc/release.rst`. `make views` builds every view of both levels (GDS, LEF, Liberty, netlist,
SPEF, SDC) from their final databases, and `make pin-order` writes the pin order page `doc/pin_order.rst` from the final
DEFs. The register file macro has no GDS in the kit and stays an empty cell reference in the block's GDS.

## Using it

The tools the project needs are on the machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs what `.ci/run` runs: documents, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through scan stitching with its constraint, macro, supply, floorplan (and the floorplan check on a bad input), scan-shift and Vt checks, the four-state simulation, the partition's placement (beside its checks) and the top's synthesis and floorplan with the top's floorplan check (and that check on a bad input), and `signoff run --early` at both levels. Ends with a passed/failed count. |
| `make -f tb/bench.mk bench` | Every bench run in Verilator: the twelve of the sign-off bench, `stall_credit`, and `status_reset` on a build of its own whose synchronizers may resolve a cycle late. |
| `make partition-place`, `make top-place` | The flow of each level through detailed placement, one database a stage in `build/`; the top is placed on the partition's placed abstract. |
| `make partition-final`, `make top-final` | Each level's clock tree, global and detailed route (the partition's with its post-route ECO), GDS and hand-off views; the top's tree and routing read the routed partition's views, and `make top-final` also runs the top's marker repair on its routed database (`9_route_fix`, `make top-route-fix`) and its antenna check (`build/tau_top/antennas.rpt`). |
| `make top-layer-rc` | Fits the top's per-layer wire resistance and capacitance to the extraction of the top's route in `build/` and writes a new `build/tau_top/layer_rc/layer_rc.tcl`; `flow/top/layer_rc.tcl`, which the global-route stage reads, is a committed copy of one such fit (needs Python 3, no packages). |
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); the partition's second round gives its `final.odb` (`PARTITION_ECO=0` takes the routed one). The top's ECO (`flow/top/eco_timing.tcl`, `flow/top/eco_local.tcl`, `flow/top/eco_route.tcl`) reads timing as sign-off does (the SPEF before the SDC, a corner and a mode a session), takes cells to SLVT where a net is over the slew limit, an output path is within 20 ps or a partition input arrives late, and puts a hold cell at each endpoint's own pin that reads less than 6 ps of hold; every other wire is kept. Its output is the top's `final.odb` (`TOP_ECO=0` takes the route's). `make partition-eco-report` and `make top-eco-report` give timing and slew before and after, one session a corner (and a mode, at the top). The top's earlier ECO by `repair_timing` (`flow/top/eco.tcl`) is no longer part of the build or CI; it runs with the make rules of commit `63dc5c2` (`make top-eco`, `runs/top_hold_eco.rst`). |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`), then the project's own checks on the final databases and the sign-off runs' exports: `check-four-state`, `check-floorplan` at both levels, `check-flat-timing`, `check-timing-model`, `check-budgets`, `check-top-ir`, `check-scan-*` and `check-vt-*` (hours). A check whose input is missing fails. |
| `make check-floorplan`, `make check-floorplan LEVEL=tau_top` | The floorplan targets of the placed partition (utilization, macros, keep-outs, pins, routing layers and scan chains), or of the final top (outline, channel between the partition rows, pin edges, mirrored partitions, queue macro pairs and routing layers). `CHECK_ODB` points the check at another database, and `make check-floorplan-fails` (with the same `LEVEL`) runs it on a spoiled copy, on which it must fail. |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
