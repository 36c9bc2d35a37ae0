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

![Placed tau_top](runs/tau_top_place.png)

The picture is the placed top (partitions as abstracts, spine logic in grey, queue macros in green) of the clean
build of commit `5a7b66a`, whose placement summary is `runs/tau_top_place.txt`. The routed top of that build is
`runs/tau_top_route.png` (`runs/top_route.rst`), and `runs/bank_partition_route.png` is the partition routed by the flow
of commit `de7cb6f` (`runs/signoff.rst`, "Partition after the closure work"); the top's picture shows the vertical M7 wires that leave the crowded spine to detour over the northern partitions. The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a
reason from a report, a review finding or a failing test. `make signoff THREADS=8` rebuilt both levels from a clean
checkout of commit `5a7b66a` to GDS and views in 3 h 48 min, ran the sign-off command at each level and the
project's own checks. The partition's run ends `SIGNOFF FAIL` on one check, drc (4 M4 spacing markers at its east pin
edge, now on `signoff/pending`), with routing, lvs, slack, clocks and electrical open; the top's ends `SIGNOFF FAIL` on
a stale pending row only (since removed), with routing, ir, drc, lvs, clocks, electrical and levels open. Every
other miss is on `signoff/pending` with its figure. Flat timing is measured and fails. The figures below come from
that run of commit `5a7b66a` unless a row names another; each run has a record in `runs/` and a row in
`runs/index.rst`, and the sign-off runs are in `runs/signoff.rst` (section "Sign-off from a clean checkout").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both sign-off runs |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: -76.4 ps at SS, 361 endpoints (TNS -9.4 ns), flow of `de7cb6f`; the clean build -97.3 ps | `runs/signoff.rst` ("Partition after the closure work") |
| Core clock, top | 909 ps at SS with 5% OCV | routed (unfinished) and extracted: -693.3 ps at SS (TNS -72.5 ns) | `runs/signoff.rst`, `runs/top_route.rst` |
| Flat timing | met in every mode and corner | fails: func SS setup -693.3 ps, FF hold -171.5 ps, shift FF hold -79.4 ps | `make check-flat-timing`, `runs/signoff.rst` |
| Hold | met at FF | partition: met in the functional mode, shift mode -43.2 ps at FF (102 endpoints), flow of `de7cb6f`; top -171.6 ps at FF (1,357 endpoints), -175.5 ps at SS | `runs/signoff.rst` |
| Routing, DRC, LVS | clean | partition: clean (0 router markers, DRC and LVS pass), flow of `de7cb6f`; top: 9,873 markers, 505 LVS shorts and 1,766 DRC markers from a detailed route bounded at two iterations | `runs/partition_route.rst`, `runs/top_route.rst`, `runs/signoff.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition 0.78% (flow of `de7cb6f`); top 8.62% VDD, 7.20% VSS at the partitions' pins, a `tool:` row (`make check-top-ir` on the clean build: 3.49% and 3.62%) | `runs/signoff.rst`, `runs/top_power_grid.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition: within every limit (flow of `de7cb6f`); top: 1,552 pins over, port skew 191.4 ps, clock slew 468.6 ps, 9 ports unbuffered | `runs/signoff.rst` |
| Partition utilization | 53% | 53% at the floorplan, 60.6% routed (the check allows 60%), flow of `de7cb6f`; 62.9% in the clean build | `make check-floorplan`, `runs/signoff.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass | `runs/signoff.rst` |
| SLVT share | at most 25% of cells | partition 22.3%, all levels 16.8% | `make check-vt-*` on the final databases |
| Cells, partition | about 24,000 | 26,606 synthesized, 31,939 routed (flow of `de7cb6f`; 34,758 in the clean build) | `runs/signoff.rst` |
| Cells, top own | about 20,000 | 50,813 synthesized (2.5 times the estimate, within the size check), 61,986 routed | `runs/top_synthesis_mapping.rst`, `runs/signoff.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 688; top 30 chains, 22,979 flops, longest 917 | `make check-scan-*`, `runs/signoff.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in both sign-off runs); both
protocol models; the full RTL and its freeze; the bench (signoff `bench`, `gatesim` and `mutants` pass at both
levels); equivalence, crossings (with the top's entries), constraints, exceptions and SDC checks at both levels; the
four-state, scan-shift, floorplan and Vt checks, each seen to fail on a bad input; both levels placed on the designed
floorplan and taken to GDS; `make signoff` from a clean checkout, through both levels' sign-off runs and the own checks.

Open, each recorded in `runs/` and listed in `signoff/pending`. The sign-off figures in the table stand until the
next whole run; the changes since then were judged at global route, and their figures name their runs:
- Setup at both levels. The partition missed by 97 ps through the FP32 adder that two banks share; with its new
  clock tree (a branch per bank pair) it reads -88.2 ps at global route, and three attempts to place the shared
  adder between its banks failed (`runs/partition_closure.rst`). The top missed by 693 ps. Its clock tree is now a
  designed structure (trunk, sixteen regions, gate copies at their groups' roots): registers at 318.6 to 350.8 ps
  after the root at SS instead of up to 625 ps, 3,207 hold buffers instead of 5,359, and clock slew 50.4 ps at TT
  at global route (`runs/top_clock_structure.rst`). With the dense supply mesh and the corrected partition model
  the top reads -540.9 ps of setup at global route, all at the enables of the copied return-queue entry gates,
  and -21.3 ps of hold at FF; the partitions' registers sit about 100 ps after the top's.
- The top's routing. The global router took half of M6's tracks over every partition because M5 was the
  abstract's topmost obstruction; the abstract now leaves M5 to a routing obstruction of the top's own, with
  windows at the partition's M5 pins (`runs/top_route_capacity.rst`). Overflow at global route fell from 1,854
  tracks to 79 with the clock structure, the dense mesh, pins spread over the spine and the feedthrough between
  the M8 straps (`runs/top_clock_structure.rst`); it is not yet 0, and the top has not been routed in detail since.
- The partition's pin edge and utilization: its pins are now on three M4 tracks on the east edge and four M5
  tracks on the north edge; at global route it has no overflow, 1,259 hold buffers in place of 3,489 and hold met,
  every 2 um strip beside the east pins under 70% and the rows under the north pins at 70.8%
  (`runs/partition_closure.rst`). Routed, it has no marker, and DRC, LVS, slew, clock slew and IR pass; it is
  60.6% full against 60%, and misses hold in the shift mode by 43.2 ps at FF (`runs/signoff.rst`, "Partition
  after the closure work"; not a clean checkout).
- A first top run with all of this (not a clean checkout, sign-off unfinished; `runs/signoff.rst`, "Top after the
  closure work"): setup -229.0 ps (was -693.3), hold -31.3 ps at FF (was -171.6), port skew and clock slew at TT
  within their limits, 10,012 router markers after the bounded route, 440 LVS short groups. The eastern partitions
  stand 12 nm past the die's east edge, which the floorplan must correct.
- Port budgets: `make check-budgets` on both levels' sign-off exports fails where the top breaks the partition's
  500 ps maxima (inputs up to 843 ps, outputs up to 710 ps); the minima hold.
- The ECO stage (`make partition-eco`, two rounds on the routed partition) takes the wires off only the nets that it
  changes. On the clean build's database it ended with no router marker, hold met (+2.03 ps at FF), setup at
  -81.6 ps and no pin over the slew limit at SS or TT, but 41 scan-enable pins still over it at FF and clock
  slew at 100.9 ps (`runs/partition_eco.rst`). Its database does not yet feed GDS, views or sign-off. The top's
  ECO (`make top-eco`) was run only to its global route (`runs/top_eco.rst`).
- Electrical and mode items: scan enable is now a placed buffer tree at both levels (worst 175 ps in the
  partition, 285 ps at the top, at global route), every chain ends on a register beside its `scan_out` port
  (`scan_out[0]` +253 ps at global route, was -130.7 ps at sign-off), and shift mode keeps no removal check from
  `rst_core_n` to the core reset synchronizer, whose state `scan_mode` bypasses (written reason in the shift SDC).
  None of this has been routed or signed off yet. The top's `check_antennas` is still left out of its route stage.
- The top's IR drop: the command feeds each partition's whole current into the top's grid at the midpoints of its
  17 M5 supply straps, where the layout draws it along the straps, so the item stands as a `tool:` row, and
  `make check-top-ir` (the same analysis with the current spread along the straps) stands in; on the clean build
  it read 3.49% and 3.62% and fails, and it fails as it must with the straps whole (8.62% and 7.20%, sign-off's
  figures). The mesh is now twice as dense (5.4 um per net on M8 and M9): a scratch analysis at the clean build's
  powers gave 1.7% at the spine's cells and 1.8% at the queue macros (`runs/top_power_grid.rst`).
- The partition's timing model was wrong at its pins by about its clock insertion (up to 309 ps of setup
  optimism against flat timing); it is now written from the partition's own timing at each pin and agrees within
  0.6 ps (`make check-timing-model`), and within 23.8 ps of setup and 38.4 ps of hold against flat timing
  (`runs/partition_timing_model.rst`). The top's own model is still written the old way.
- `check-flat-timing` has been seen to fail on its bad input, but never yet to pass, since the design fails too.
- Mutants meet both bars at both levels (partition 28 of 30, and 14 of 20 control mutants; the top killed all in
  its run), but the partition's survivors have no test that can tell them from the design: in the bank slice,
  write and read enables stuck on that only rewrite a row with the data it already holds or add idle reads, a kind
  that the dispatcher never sends, and the reset of `result_valid`, whose only effect is a write that the
  specification allows after a core reset.
- CI takes about 12 minutes (12 min 15 s in a fresh clone of commit `41b8277`, beside other runs), mostly the Verilator builds of the two sign-off benches, their mutants and coverage.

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
| `make partition-final`, `make top-final` | Each level's clock tree, global and detailed route, GDS and hand-off views; the top's tree and routing read the routed partition's views. |
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); `make partition-eco-report` and `make top-eco-report` give timing, slew and clock slew before and after, one session a corner. |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`) and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `make partition-eco`, `make top-eco` | The post-route ECO on each level's routed database. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
