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
`1a3e239`, built from an empty build directory (`runs/build_1a3e239.rst`); `runs/bank_partition_route.png` is the
partition of the same build, and `runs/tau_top_place.png` the placed top of the clean build of `5a7b66a`. The
specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes
`doc/integration.rst`.

## Status

The design is **not signed off**: the partition is, the top is not. The partition's figures come from the build of
commit `1a3e239` from an empty build directory (`runs/build_1a3e239.rst`). The top's figures come from its build of
commit `29b4bf7` (`runs/top_route_layers.rst`): that commit changed the top's global-route stage (resistance-aware
layer assignment for the 20% most critical nets, setup repair over every failing endpoint), and the top's stages from
global route on ran with its files, in a copy of the build of `1a3e239` whose earlier stages have the same inputs; it
is not the single `make signoff` command in a fresh clone. The later commits change only the pending list, the
records and the documents. Its verdicts:

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `bank_partition` (build of `1a3e239`) | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed |
| `tau_top` (build of `29b4bf7`) | SIGNOFF OPEN, 23 passed; open: routing, ir, lvs, slack, clocks, electrical | SIGNOFF FAIL, 24 passed; failed: routing, ir, lvs, slack, clocks, electrical |

The top's verdicts are from runs on the pending list of commit `1dc8189` (both on the same databases, `-j 5` each).
Earlier runs on them, on earlier lists, failed also on rows whose misses this build no longer has (output setup, port
skew), on items that had no row yet, on levels (the partition's own sign-off run was not yet in that build folder)
and on IR drop, whose row had been dropped after a run without the partition's power had passed it
(`runs/top_route_layers.rst`). What stays open at the top: setup (-97.5 ps at SS, 245 endpoints, TNS -5.5 ns), hold
(-5.6 ps at SS, -0.1 ps at TT, into the feedthrough; FF met), slew (505 pins at SS), capacitance (2 pins), clock slew
(61.1 ps at TT against 60 ps, 10 pins), and 3 router markers on M3 beside the spine's rails, one of them a short to
VSS, which also fails LVS: the detailed route stopped at 3 markers after its 15 allowed iterations, where the top of
`1a3e239` routed to 0. Output setup and port skew now pass at the top. IR drop as sign-off computes it stays a `tool:` row (4.17% and
4.49%, with `make check-top-ir` passing at 1.44% and 1.82%); the first runs read 1.41% and 1.79% only because the
partition's power was missing from them. Release 1.0 (`doc/release.rst`) stays on the
build of `1a3e239`, whose route is clean.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. Each run has a record in `runs/` and a row in
`runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both levels of `1a3e239` |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks, on RTL and on the final netlists | sign-off bench and gatesim, `1a3e239` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: +3.1 ps at SS, after its post-route ECO | `runs/build_1a3e239.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -97.5 ps at SS (245 endpoints, TNS -5.5 ns), TT and FF met; output setup met (-110.0 ps and -12.2 ps in the build of `1a3e239`, the release) | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst` |
| Flat timing | met in every mode and corner | fails: func SS setup -106.7 ps; hold -17.7 ps (shift TT) to -23.7 ps (func FF); model vs flat: setup within 27.7 ps, hold within 53.8 ps, no pin hidden | `make check-flat-timing`, `runs/build_1a3e239.rst` |
| Hold | met at FF | partition: +0.2 ps at FF; top: met at FF, -5.6 ps at SS and -0.1 ps at TT (into the feedthrough); -10.8 ps at FF in the build of `1a3e239` | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst` |
| Routing, DRC, LVS | clean | partition clean; top of `29b4bf7`: 3 router markers on M3, one a short to VSS that LVS also finds; top of `1a3e239` (the release) clean | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst` |
| Global route overflow, top | none | 0 tracks | `runs/top_queue_clock.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit; top by sign-off 4.17% VDD, 4.49% VSS on both builds, only at the partitions' feed nodes (a `tool:` row); with each partition's current along its straps (`make check-top-ir`, build of `1a3e239`) 1.44% and 1.82% | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst`, `runs/top_grid_blockage.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition within every limit (clock slew 58.9 ps at TT); top of `29b4bf7`: clock slew 61.1 ps (10 pins over), port skew met, 505 pins over the slew limit at SS, 2 over capacitance (top of `1a3e239`: 56.3 ps, 48.4 ps, 525, 2) | `runs/top_route_layers.rst`, `runs/build_1a3e239.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.0% routed (the check allows 60% and fails by less than 0.05 points) | `make check-floorplan`, `runs/build_1a3e239.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass | `runs/build_1a3e239.rst` |
| SLVT share | at most 25% of cells | partition 12.8%, all levels 10.8% | `make check-vt-*`, `runs/build_1a3e239.rst` |
| Cells, partition | about 24,000 | 26,777 synthesized, 31,132 routed | `runs/build_1a3e239.rst` |
| Cells, top own | about 20,000 | 50,838 synthesized (2.5 times the estimate, within the size check), 59,805 routed | `runs/build_1a3e239.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 712; top 30 chains, 23,393 flops, longest 918 | `make check-scan-*`, `runs/build_1a3e239.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL; the bench (signoff `bench`, `gatesim` and `mutants` pass at both levels);
equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift, floorplan
and Vt checks, each seen to fail on a bad input; the partition's sign-off (SIGNOFF PASS, and with `--release`); the
top's output setup and port skew by sign-off on the build of `29b4bf7`; the top's routing, DRC, LVS and clock
slew on the build of `1a3e239` (the release); its macros inside the die, its port buffers and its antenna check (a
stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's global-route
overflow; the top grid's M5 straps, which a check in the power-grid stage keeps out of the partitions
(`runs/top_grid_blockage.rst`). The partition's timing model against the partition's own timing (`make check-timing-model`) passes at SS, TT and FF on the build of `1a3e239`: 6,904 checks a corner, none more than 2 ps apart. CI passes 11 of 11 in a fresh clone of commit `1dc8189` (16 min 43 s), and did in ones of `78eec28` (14 min 4 s), `6ff6229` (16 min 22 s) and `1a3e239` (15 min 48 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Top setup, -97.5 ps at SS (245 endpoints, TNS -5.5 ns, worst `e0_opcode[1]` to `e1_lower_wins[19]`) on the build
  of `29b4bf7`. Resistance-aware layers at global route took the stage from -63.1 ps to -25.6 ps by its own estimate
  (TNS -3.2 to -0.03 ns), and the route from -110.0 to -97.5 ps (`runs/top_route_layers.rst`), but the route lost
  72 ps to the stage's estimate: on the worst path the same nets' routed wire delay is up to twice the estimate at the
  same load, and the clock's routed insertion 20 to 32 ps longer, so repair at global route stops short. Not yet run:
  per-layer resistance and capacitance fitted to the route's extraction for the stages' estimates. The partition's
  timing model carries no slew limit on its inputs (`runs/top_model_slew.rst`: with the limit at global route, the
  stage ended worse); taking off repair's far buffers gave no gain with the new layers. The top's post-route ECO
  stays off (`TOP_ECO = 0`): three ECO runs on the routed top of `1a3e239` ended no better than the route
  (`runs/top_eco.rst`).
- Top routing: 3 router markers on M3 beside the spine's rails (2 metal spacing, 1 short to VSS, which LVS also
  finds); the detailed route stayed at 3 from its 5th to its 15th and last allowed iteration.
- Top hold: -5.6 ps at SS and -0.1 ps at TT (`ft_in[96]` into the feedthrough), met at FF.
- Top slew (505 pins at SS, no repair after routing), capacitance (2 hold buffers' outputs) and clock slew (61.1 ps at
  TT against 60 ps, 10 pins; 56.3 ps on the same clock tree in the build of `1a3e239`, not yet traced). Sign-off at
  the top does not see the partition inputs over 320 ps (the model has no limit there); flat timing shows them at the
  partitions' input buffers.
- The top's IR item: sign-off feeds each partition's whole current at the midpoints of its supply straps and reads 4.17% and 4.49%; a `tool:`
  row, with `make check-top-ir` (current along the partitions' straps) passing at 1.44% and 1.82%. The item passed in
  a run that lacked the partition's power, where it should have failed.
- The partition's utilization, 60.0% routed by the floorplan check against 60% (it fails by less than 0.05 points);
  its margins are small (setup 3.1 ps, hold 0.2 ps, clock slew 1.1 ps).
- Port budgets: `make check-budgets` fails: functional input maxima up to 679.2 ps and output maxima up to 593.4 ps
  against 500 ps, and 4 `scan_out` minima looser than the top's -15.0 ps, in both modes.
- Flat timing fails in every mode and corner on hold (-17.7 to -23.7 ps), and at func SS on setup (-106.7 ps).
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
| `make ci` | The test command. Runs what `.ci/run` runs: documents, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through scan stitching with its constraint, macro, supply, floorplan (and the floorplan check on a bad input), scan-shift and Vt checks, the four-state simulation, and `signoff run --early` at both levels. Ends with a passed/failed count. |
| `make -f tb/bench.mk bench` | All twelve bench runs in Verilator. |
| `make partition-place`, `make top-place` | The flow of each level through detailed placement, one database a stage in `build/`; the top is placed on the partition's placed abstract. |
| `make partition-final`, `make top-final` | Each level's clock tree, global and detailed route (the partition's with its post-route ECO), GDS and hand-off views; the top's tree and routing read the routed partition's views, and `make top-final` also runs the top's antenna check (`build/tau_top/antennas.rpt`). |
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); the partition's second round gives its `final.odb` (`PARTITION_ECO=0` takes the routed one), and with `TOP_ECO=1` the top's ECO output becomes its `final.odb`; `make partition-eco-report` and `make top-eco-report` give timing, slew and clock slew before and after, one session a corner. |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`) and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
