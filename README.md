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
cycle, and STATUS never reads 0x2 across a core reset that drops work). Both levels were then built with that RTL
from an empty build directory on a new machine, stage by stage with `make partition-final`, `make top-place` and
`make top-final` (the partition's inputs did not change), and signed off there (`runs/top_repairs.rst`). The
commits after `14fbee2` change the bench, the checks, the documents, the records, comments in the RTL (commit
`1f428b3`: both levels' synthesized netlists are unchanged, byte for byte) and the top's post-route ECO, which
stays off (`TOP_ECO = 0`); the default flow's inputs are unchanged. The partition was signed off again on the RTL
of `1f428b3` (`runs/top_hold_eco.rst`).

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `bank_partition` (build of `14fbee2`) | **SIGNOFF PASS**, 28 passed (again on the RTL of `1f428b3`) | **SIGNOFF PASS**, 29 passed |
| `tau_top` (build of `14fbee2`) | SIGNOFF OPEN, 26 passed; open: ir, slack, electrical | not run on this build |

The top's verdict is from its second run, on the pending list of commit `8c53b04`, which names this build's misses.
The first run, on the list written for the top of `c29c0ee`, read SIGNOFF FAIL (25 passed): `clocks` failed only on
that list's row for clock slew, which now passes (50.7 ps at TT), and `slack` on output setup at `ft_out[134]`
(-7.8 ps), which had no row. What stays open at the top: setup (-64.1 ps at
SS, 362 endpoints, TNS -5.2 ns, on the return assembler's path into `ret_data` and the return queue), hold (-11.4 ps
at SS, -8.1 ps at TT, -6.0 ps at FF, from the `ft_in` ports into the feedthrough's first flops), output setup at
`ft_out[134]`, and slew (448 pins at SS). Routing, DRC, LVS, capacitance, port skew and clock slew pass at the top,
and the partition's figures equal those of the build of `1a3e239` (setup +3.1 ps, hold +0.2 ps at FF). IR drop as
sign-off computes it stays a `tool:` row (4.17% and 4.49% again, and again in a run of `--only ir` after commit `6426aa4`), with `make check-top-ir` passing at 1.44% and
1.83%. Release 1.0 (`doc/release.rst`) stays on the build of `1a3e239`, whose RTL predates the repairs.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. Each run has a record in `runs/` and a row in
`runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both levels of the build of `14fbee2` (`runs/top_repairs.rst`) |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload`, build of `14fbee2` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks, on RTL and on the final netlists | sign-off bench and gatesim, both levels of the build of `14fbee2` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: +3.1 ps at SS, after its post-route ECO (builds of `14fbee2` and `1a3e239`) | `runs/top_repairs.rst`, `runs/build_1a3e239.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -64.1 ps at SS (362 endpoints, TNS -5.2 ns), TT and FF met; output setup -7.8 ps at `ft_out[134]` (-76.2 ps and output setup met on the top of `c29c0ee`; -110.0 ps and -12.2 ps in the build of `1a3e239`, the release) | `runs/top_repairs.rst`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Flat timing | met in every mode and corner | build of `14fbee2`: fails func SS setup -64.1 ps, and hold in every mode and corner (-2.9 ps func FF to -14.6 ps shift SS) on the feedthrough's first flops; model vs flat: setup within 25.7 ps, hold within 51.8 ps, no pin hidden (top of `c29c0ee`: passed func TT and shift TT) | `make check-flat-timing`, `runs/top_repairs.rst`, `runs/top_layer_rc.rst` |
| Hold | met at FF | partition: +0.2 ps at FF; top: -6.0 ps at FF (-11.4 ps at SS, -8.1 ps at TT) from the `ft_in` ports into the feedthrough's first flops; -4.9 ps at FF on the top of `c29c0ee`, -10.8 ps in the build of `1a3e239` | `runs/top_repairs.rst`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Routing, DRC, LVS | clean | partition clean; top of `14fbee2` clean (0 router markers, 0 antenna violations); tops of `c29c0ee` and `1a3e239` (the release) clean | `runs/top_repairs.rst`, `runs/top_layer_rc.rst`, `runs/build_1a3e239.rst` |
| Global route overflow, top | none | 0 tracks (build of `14fbee2`) | `runs/top_repairs.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit; top by sign-off 4.17% VDD, 4.49% VSS on the builds of `1a3e239`, `29b4bf7`, `c29c0ee` and `14fbee2`, only at the partitions' feed nodes (a `tool:` row); with each partition's current along its straps (`make check-top-ir`, build of `14fbee2`) 1.44% and 1.83% | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst`, `runs/top_grid_blockage.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition within every limit (clock slew 58.9 ps at TT); top of `14fbee2`: clock slew 50.7 ps, port skew met, 448 pins over the slew limit at SS, none over capacitance (top of `c29c0ee`: 61.5 ps and 415 pins) | `runs/top_repairs.rst`, `runs/top_layer_rc.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.0% routed (the check allows 60% and fails by less than 0.05 points), builds of `1a3e239` and `14fbee2` | `make check-floorplan`, `runs/build_1a3e239.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass; channel between the partition rows 7.86 um, and the top's floorplan check passes on the final top of `14fbee2` | `runs/build_1a3e239.rst`, `make check-floorplan LEVEL=tau_top` |
| SLVT share | at most 25% of cells | partition 12.8%, all levels 10.9% | `make check-vt-*`, `runs/top_repairs.rst` |
| Cells, partition | about 24,000 | 26,777 synthesized, 31,132 routed (builds of `14fbee2` and `1a3e239`) | `runs/top_repairs.rst`, `runs/build_1a3e239.rst` |
| Cells, top own | about 20,000 | 50,898 synthesized (2.5 times the estimate, within the size check), 59,477 routed | `runs/top_repairs.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 712; top 30 chains, 23,395 flops, longest 918 | `make check-scan-*`, `runs/top_repairs.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL; the bench (signoff `bench`, `gatesim` and `mutants` pass at both levels), with the runs `stall_credit` (100
half-waves in 100 cycles while tile reads wait without a read buffer credit; 132 cycles on the RTL of `33635ac`) and
`status_reset` (STATUS read every fab_clk cycle across 24 core resets with work in flight, on synchronizers that may
resolve a cycle late; 0x2 read 3 to 9 times on `33635ac`), and checks bound into the RTL that no tile head requests
unpredicted and no half-wave is taken without room;
equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift, floorplan
(both levels) and Vt checks, each seen to fail on a bad input; the partition's sign-off (SIGNOFF PASS, and with `--release`), on the build of `14fbee2`; the
top's routing, DRC, LVS, capacitance, port skew and clock slew by sign-off on the build of `14fbee2` (and its
routing, DRC, LVS and clock slew on the build of `1a3e239`, the release); the top's floorplan check on its final
database; the top's `make check-top-ir`; its macros inside the die, its port buffers and its antenna check (a
stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's global-route
overflow; the top grid's M5 straps, which a check in the power-grid stage keeps out of the partitions
(`runs/top_grid_blockage.rst`). The partition's timing model against the partition's own timing (`make check-timing-model`) passes at SS, TT and FF on the build of `14fbee2`: 6,904 checks a corner, none more than 2 ps apart. CI passes 14 of 14 in a fresh clone of commit `0b5e778` (29 min 0 s, beside a 12-thread detailed route of the top), passed 14 of 14 in one of `bb82fa5` (30 min 2 s), and passed 11 of 11 in ones of `5b5f78c` (16 min 36 s), `1dc8189` (16 min 43 s), `78eec28` (14 min 4 s), `6ff6229` (16 min 22 s) and `1a3e239` (15 min 48 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Top setup, -64.1 ps at SS (362 endpoints, TNS -5.2 ns, worst `u_return_assembler.g_stage[4].stage_head[2]` to
  `ret_data[61]`) on the build of `14fbee2`; -76.2 ps on the top of `c29c0ee`, -97.5 ps on `29b4bf7` and -110.0 ps
  on `1a3e239`. Global route (with the per-layer RC fitted to a routed top, `flow/top/layer_rc.tcl`) read -73.4 ps,
  and repair there stops on the return assembler's prefix-apply adder and its wire of about 110 um north into the
  return queue (`ret_data`, the queue macros' `wdata_in`, `pre_data`). Repair again after legalization, a 100 um
  wire limit (`runs/top_layer_rc.rst`), a tighter ABC target and fitted signal wire RC from placement on
  (`runs/top_repairs.rst`) ended no better; the next step is the placement of the assembler's last stage by the
  queue. The partition's timing model carries no slew limit on its inputs (`runs/top_model_slew.rst`). The top's
  post-route ECO stays off (`TOP_ECO = 0`): three ECO runs on the routed top of `1a3e239` ended no better than the
  route (`runs/top_eco.rst`), and on the routed top of `14fbee2` an ECO of 633 cells (slew, setup to a 20 ps
  margin, hold), routed again whole from the kept global routes, ended at 0 markers but at -360.9 ps of setup,
  since the incremental global route had sent changed nets round long detours; kept the unchanged nets' wires, it
  stopped on a pin without access point and its markers grew. A hold-only ECO (63 buffers, 126 nets) keeping
  the unchanged nets' wires stopped twice on scan flops' SE pins without access point and ended its third
  attempt at 837 router markers; read as sign-off reads timing, it meets hold at SS, TT and FF (+4.8, +2.7 and
  +1.3 ps) and leaves setup, output setup and slew as they were. It is not clean and was not signed off
  (`runs/top_hold_eco.rst`).
- Top output setup: -7.8 ps at SS at `ft_out[134]`, the feedthrough's last wire over a partition to the east edge.
- Top hold: -11.4 ps at SS, -8.1 ps at TT and -6.0 ps at FF (14, 12 and 8 endpoints) from the `ft_in` ports into the
  feedthrough's first flops, which are clocked 56 ps after the ports' reference register; the global-route stage's
  estimate met hold there with its 10 ps margin, and no hold repair runs after routing (the ECO above is off).
- The flow's sessions read the SDC before the parasitics and with several corners, so the SDC takes another
  reference register for the ports than sign-off, which reads the SPEF first, a corner a session: on the routed
  top of `14fbee2` the ECO's session read hold into the feedthrough 5 to 8 ps better than sign-off and output setup
  at `ft_out[134]` 14.8 ps better, and a session that read the SPEF first read sign-off's figures exactly
  (`runs/top_hold_eco.rst`). The flow's port figures can therefore be off sign-off's by about 15 ps either way.
- Top slew: 448 pins at SS, no repair after routing. Sign-off at the top does not see the partition inputs over
  320 ps (the model has no limit there); flat timing shows them at the partitions' input buffers.
- The top's IR item: sign-off feeds each partition's whole current at the midpoints of its supply straps and reads
  4.17% and 4.49%; a `tool:` row, with `make check-top-ir` (current along the partitions' straps) passing at 1.44% and
  1.83%. The item passed in a run that lacked the partition's power, where it should have failed.
- The partition's utilization, 60.0% routed by the floorplan check against 60% (it fails by less than 0.05 points);
  its margins are small (setup 3.1 ps, hold 0.2 ps, clock slew 1.1 ps).
- Port budgets: `make check-budgets` fails in functional mode on the build of `14fbee2`: inputs up to 681.6 ps after
  the edge (9 ports, worst `u_part1/scan_in[2]`) and outputs needed up to 635.4 ps before it (83 ports, worst
  `u_part1/rsp_data[138]`) against the partition SDC's 500 ps; shift mode passes (1,726 port budgets).
- Flat timing on the build of `14fbee2` fails at func SS on setup (-64.1 ps, TNS -5.2 ns) and on hold in every mode
  and corner (-2.9 ps at func FF to -14.6 ps at shift SS), on the feedthrough's first flops; the model is optimistic
  against flat timing by at most 25.7 ps of setup and 51.8 ps of hold, and no pin misses flat timing while passing
  the model (`runs/top_repairs.rst`). On the top of `c29c0ee` it passed in func TT and shift TT.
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
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); the partition's second round gives its `final.odb` (`PARTITION_ECO=0` takes the routed one). The top's ECO (`flow/top/eco_timing.tcl`, `flow/top/eco_local.tcl`, `flow/top/eco_route.tcl`) reads timing as sign-off does (the SPEF before the SDC, a corner and a mode a session), takes cells to SLVT where a net is over the slew limit, an output path is within 20 ps or a partition input arrives late, and puts a hold cell at each endpoint's own pin that reads less than 6 ps of hold; every other wire is kept. Its output is the top's `final.odb` (`TOP_ECO=0` takes the route's). `make partition-eco-report` and `make top-eco-report` give timing and slew before and after, one session a corner (and a mode, at the top). |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`), then the project's own checks on the final databases and the sign-off runs' exports: `check-four-state`, `check-floorplan` at both levels, `check-flat-timing`, `check-timing-model`, `check-budgets`, `check-top-ir`, `check-scan-*` and `check-vt-*` (hours). A check whose input is missing fails. |
| `make check-floorplan`, `make check-floorplan LEVEL=tau_top` | The floorplan targets of the placed partition (utilization, macros, keep-outs, pins, routing layers and scan chains), or of the final top (outline, channel between the partition rows, pin edges, mirrored partitions, queue macro pairs and routing layers). `CHECK_ODB` points the check at another database, and `make check-floorplan-fails` (with the same `LEVEL`) runs it on a spoiled copy, on which it must fail. |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
