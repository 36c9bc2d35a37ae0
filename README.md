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
`14fbee2`, built from an empty build directory (`runs/top_repairs.rst`); `runs/bank_partition_route.png` is the partition of the
build of commit `1a3e239` from an empty build directory (`runs/build_1a3e239.rst`), and `runs/tau_top_place.png` the placed top of the clean build of `5a7b66a`. The
specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes
`doc/integration.rst`.

## Status

The design is **not signed off**: the partition is, the top is not. The RTL of the top changed in commits `3171724`,
`6934c54` and `14fbee2` (the acceptance guarantee judges each tile queue by whether its head can request in the next
cycle, and STATUS never reads 0x2 across a core reset that drops work; `runs/top_repairs.rst`). Both levels are being
built again from an empty build directory on a new machine with that RTL; the partition's inputs did not change.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `bank_partition` (build of `14fbee2`, from an empty build directory) | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed |
| `tau_top` (build of `c29c0ee`, RTL before the repairs) | SIGNOFF OPEN, 25 passed; open: ir, slack, clocks, electrical | SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical |

The partition's figures equal those of the build of `1a3e239` (setup +3.1 ps, hold +0.2 ps at FF, 43.4 mW). The top
of `14fbee2` is routed with no router marker and no antenna violation: its global route read -73.4 ps at SS (TNS
-6.8 ns) with no overflow and hold met, and the route stage's own extraction reads -64.1 ps of setup and -0.9 ps of
hold (`runs/top_repairs.rst`); its sign-off run was going when this README was written. Until it is signed off, the top's figures below
are those of the build of `c29c0ee`, whose RTL predates the repairs (`runs/top_layer_rc.rst`); the top of
`c29c0ee` was signed off on the pending list of commit `00ac680`. What stays open at the top of `c29c0ee`: setup
(-76.2 ps at SS, 254 endpoints, TNS -3.4 ns), hold (-4.9 ps at FF on one endpoint, `ret_ready` into a return queue
macro; SS and TT met), slew (415 pins at SS) and clock slew (61.5 ps at TT against 60 ps, 5 pins). IR drop as
sign-off computes it stays a `tool:` row (4.17% and 4.49%, with `make check-top-ir` passing at 1.44% and 1.82% on
the build of `1a3e239`). Release 1.0 (`doc/release.rst`) stays on the build of `1a3e239`, built from an empty build
directory, whose clock slew passes.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. Each run has a record in `runs/` and a row in
`runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both levels of `1a3e239` |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks, on RTL and on the final netlists | sign-off bench and gatesim, `1a3e239` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: +3.1 ps at SS, after its post-route ECO | `runs/build_1a3e239.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -76.2 ps at SS (254 endpoints, TNS -3.4 ns), TT and FF met; output setup met (-110.0 ps and -12.2 ps in the build of `1a3e239`, the release) | `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Flat timing | met in every mode and corner | top of `c29c0ee`: passes in func TT and shift TT; fails func SS setup -76.2 ps, hold -3.1 ps (func FF) to -7.5 ps (shift FF); model vs flat: setup within 38.1 ps, hold within 52.1 ps, no pin hidden (build of `1a3e239`: -106.7 ps, hold to -23.7 ps) | `make check-flat-timing`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Hold | met at FF | partition: +0.2 ps at FF; top: -4.9 ps at FF on one endpoint (`ret_ready` into a return queue macro), SS and TT met; -10.8 ps at FF in the build of `1a3e239` | `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Routing, DRC, LVS | clean | partition clean; top of `c29c0ee` clean (its route left 1 marker, which the marker-repair stage routed away); top of `1a3e239` (the release) clean | `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Global route overflow, top | none | 0 tracks | `runs/top_queue_clock.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit; top by sign-off 4.17% VDD, 4.49% VSS on the builds of `1a3e239`, `29b4bf7` and `c29c0ee`, only at the partitions' feed nodes (a `tool:` row); with each partition's current along its straps (`make check-top-ir`, build of `1a3e239`) 1.44% and 1.82% | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst`, `runs/top_grid_blockage.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition within every limit (clock slew 58.9 ps at TT); top of `c29c0ee`: clock slew 61.5 ps (5 pins over), port skew met, 415 pins over the slew limit at SS, none over capacitance (top of `1a3e239`: 56.3 ps, 48.4 ps, 525, 2) | `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.0% routed (the check allows 60% and fails by less than 0.05 points) | `make check-floorplan`, `runs/build_1a3e239.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass; channel between the partition rows 7.86 um, and the top's floorplan check passes on the floorplan of `3171724` | `runs/build_1a3e239.rst`, `make check-floorplan LEVEL=tau_top` |
| SLVT share | at most 25% of cells | partition 12.8%, all levels 10.8% | `make check-vt-*`, `runs/build_1a3e239.rst` |
| Cells, partition | about 24,000 | 26,777 synthesized, 31,132 routed | `runs/build_1a3e239.rst` |
| Cells, top own | about 20,000 | 50,838 synthesized (2.5 times the estimate, within the size check), 59,805 routed | `runs/build_1a3e239.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 712; top 30 chains, 23,393 flops, longest 918 | `make check-scan-*`, `runs/build_1a3e239.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL; the bench (signoff `bench`, `gatesim` and `mutants` pass at both levels), with the runs `stall_credit` (100
half-waves in 100 cycles while tile reads wait without a read buffer credit; 132 cycles on the RTL of `33635ac`) and
`status_reset` (STATUS read every fab_clk cycle across 24 core resets with work in flight, on synchronizers that may
resolve a cycle late; 0x2 read 3 to 9 times on `33635ac`), and checks bound into the RTL that no tile head requests
unpredicted and no half-wave is taken without room;
equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift, floorplan
(both levels) and Vt checks, each seen to fail on a bad input; the partition's sign-off (SIGNOFF PASS, and with `--release`); the
top's output setup and port skew by sign-off on the builds of `29b4bf7` and `c29c0ee`; the top's routing, DRC, LVS
and capacitance on the build of `c29c0ee`, and its routing, DRC, LVS and clock slew on the build of `1a3e239` (the
release); its macros inside the die, its port buffers and its antenna check (a
stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's global-route
overflow; the top grid's M5 straps, which a check in the power-grid stage keeps out of the partitions
(`runs/top_grid_blockage.rst`). The partition's timing model against the partition's own timing (`make check-timing-model`) passes at SS, TT and FF on the build of `14fbee2`: 6,904 checks a corner, none more than 2 ps apart. CI passes 14 of 14 in a fresh clone of commit `bb82fa5` (30 min 2 s, beside a 12-thread detailed route of the top), and passed 11 of 11 in ones of `5b5f78c` (16 min 36 s), `1dc8189` (16 min 43 s), `78eec28` (14 min 4 s), `6ff6229` (16 min 22 s) and `1a3e239` (15 min 48 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Top setup, -76.2 ps at SS (254 endpoints, TNS -3.4 ns, worst `e0_opcode[0]` to `e1_lower_wins[2]`) on the build of
  `c29c0ee`, from -97.5 ps on the build of `29b4bf7` and -110.0 ps on that of `1a3e239`. With the platform's
  per-layer values the global-route stage read -25.6 ps where the route then read -97.5 ps; with values fitted to
  that route's extraction (`flow/top/layer_rc.tcl`) it reads -79.6 ps and the route -76.2 ps
  (`runs/top_layer_rc.rst`). Repair at global route now stops on the return assembler's prefix-apply adder and its
  wire of about 110 um north into the return queue (`ret_data`, the queue macros' `wdata_in`, `pre_data`): the
  assembler's cells lie around y 60 um, the queue at y 133 to 201 um. Repair again after legalization, or a 100 um
  wire limit, ended no better; the next step is the placement of the assembler's last stage by the queue. The
  partition's timing model carries no slew limit on its inputs (`runs/top_model_slew.rst`). The top's post-route ECO
  stays off (`TOP_ECO = 0`): three ECO runs on the routed top of `1a3e239` ended no better than the route
  (`runs/top_eco.rst`).
- Top hold: -4.9 ps at FF on one endpoint (`ret_ready` into a return queue macro's write enable); SS and TT met.
- Top slew (415 pins at SS, no repair after routing) and clock slew (61.5 ps at TT against 60 ps, 5 pins; 56.3 ps on
  the same clock tree in the build of `1a3e239`, not yet traced). Sign-off at the top does not see the partition
  inputs over 320 ps (the model has no limit there); flat timing shows them at the partitions' input buffers.
- The top's IR item: sign-off feeds each partition's whole current at the midpoints of its supply straps and reads 4.17% and 4.49%; a `tool:`
  row, with `make check-top-ir` (current along the partitions' straps) passing at 1.44% and 1.82%. The item passed in
  a run that lacked the partition's power, where it should have failed.
- The partition's utilization, 60.0% routed by the floorplan check against 60% (it fails by less than 0.05 points);
  its margins are small (setup 3.1 ps, hold 0.2 ps, clock slew 1.1 ps).
- Port budgets: `make check-budgets` fails in functional mode on the top of `c29c0ee`: inputs up to 675.2 ps after the
  edge (5 ports, worst `u_part1/scan_in[0]`) and outputs needed up to 659.4 ps before it (46 ports, worst
  `u_part0/rsp_data[26]`) against the partition SDC's 500 ps; shift mode now passes (1,726 port budgets). On the build
  of `1a3e239` it failed in both modes.
- Flat timing fails in every mode and corner on hold (-17.7 to -23.7 ps), and at func SS on setup (-106.7 ps), on the
  build of `1a3e239`. On the sign-off exports of the top of `c29c0ee` (with the partition of `1a3e239`) it passes for
  the first time in func TT and shift TT, and fails at func SS on setup (-76.2 ps, TNS -3.4 ns) and on hold at func FF
  (-3.1 ps), shift SS (-3.3 ps) and shift FF (-7.5 ps); the model is optimistic against flat timing by at most 38.1 ps
  of setup and 52.1 ps of hold, and no pin misses flat timing while passing the model (`runs/top_layer_rc.rst`).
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
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); the partition's second round gives its `final.odb` (`PARTITION_ECO=0` takes the routed one), and with `TOP_ECO=1` the top's ECO output becomes its `final.odb`; `make partition-eco-report` and `make top-eco-report` give timing, slew and clock slew before and after, one session a corner. |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`), then the project's own checks on the final databases and the sign-off runs' exports: `check-four-state`, `check-floorplan` at both levels, `check-flat-timing`, `check-timing-model`, `check-budgets`, `check-top-ir`, `check-scan-*` and `check-vt-*` (hours). A check whose input is missing fails. |
| `make check-floorplan`, `make check-floorplan LEVEL=tau_top` | The floorplan targets of the placed partition (utilization, macros, keep-outs, pins, routing layers and scan chains), or of the final top (outline, channel between the partition rows, pin edges, mirrored partitions, queue macro pairs and routing layers). `CHECK_ODB` points the check at another database, and `make check-floorplan-fails` (with the same `LEVEL`) runs it on a spoiled copy, on which it must fail. |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
