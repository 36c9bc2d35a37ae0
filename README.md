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
build of commit `5a7b66a`, whose placement summary is `runs/tau_top_place.txt`. `runs/tau_top_route.png` is the top
routed by its flow of commit `9cfb1e8` on the 8-row stacks (`runs/top_route_grid.rst`), and
`runs/bank_partition_route.png` the partition routed by the flow of commit `de7cb6f` (`runs/signoff.rst`, "Partition
after the closure work"). The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. Release 1.0 (`doc/release.rst`) is the clean build of commit `9865eb6`: `make
signoff THREADS=8` in a fresh clone with an empty `build/` (2 h 53 min, `runs/signoff.rst`, "Sign-off from a clean
checkout of 9865eb6"). Its verdicts: `bank_partition` SIGNOFF OPEN (27 passed; open: slack) and `tau_top` SIGNOFF
OPEN (22 passed; open: routing, ir, drc, lvs, slack, electrical, levels); `signoff run --release` gives SIGNOFF FAIL
at the partition (28 passed; failed: slack) and SIGNOFF FAIL at the top (23 passed; failed: routing, ir, drc, lvs, slack, electrical, levels).

After the release, the partition changed: each FP32 adder takes its operands from a register of its own (an RTL
change, with the FADD loop's sign-off report as its reason), the outline is held at the specification's, a
post-route ECO in two rounds gives its final database (`runs/partition_operand_register.rst`), and registers far from
their clock net's driver get a clock buffer among them (`runs/partition_far_sinks.rst`). On commit `4a15c86`, whose
partition flow built it stage by stage, the partition's sign-off reads **SIGNOFF PASS** (28 passed): setup +3.1 ps at
SS, hold +0.2 ps at FF, clock slew 58.9 ps at TT; that result has not yet been repeated by a clean build.

The top's grid now stacks at most 8 rows of cuts into the partitions and has no M5 straps in the channels between
them, its global route ends without overflow, and repair at global route is on and legalizes without padding. A top
of commit `9cfb1e8`'s flow, on the partition of commit `b35d44e`'s flow, was routed and signed off
(`runs/top_route_grid.rst`): SIGNOFF FAIL, 21 passed; failed: routing (a pending row for shorts that the route no
longer has, removed since), clocks; open: ir, drc, lvs, slack, electrical, levels. Setup at SS is -156.0 ps (-263.5 in
the release), 1 router marker, 2 DRC markers (220), 1 LVS short group; IR drop, clock slew and port skew are worse
than in the release. Commit `f08b714` then takes `ret_ready` out of the return queue's entry-gate enables (an RTL
change, with the global route's worst endpoints as its reason); a top with it reached global route only.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. The figures below come from the clean build of
`9865eb6` unless a row names another run; each run has a record in `runs/` and a row in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, every sign-off run |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: -78.2 ps at SS in the release; +3.1 ps at SS with the operand registers and far-sink clock buffers, after its post-route ECO | clean build of `9865eb6`; `runs/partition_far_sinks.rst` (`4a15c86`) |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -263.5 ps at SS (1,599 endpoints, TNS -56.7 ns) in the release; -156.0 ps at SS (992 endpoints, TNS -44.5 ns), -15.3 ps at TT, output setup -25.9 ps on the 8-row stacks with repair at global route | clean build of `9865eb6`; `runs/top_route_grid.rst` (`9cfb1e8`) |
| Flat timing | met in every mode and corner | fails: func SS setup -263.4 ps, hold -25.2 ps (func SS) to -4.3 ps (shift TT); model vs flat: setup within 24.6 ps, hold within 56.2 ps, no pin hidden | `make check-flat-timing`, clean build of `9865eb6` |
| Hold | met at FF | partition: met (+1.2 ps in the release; +0.2 ps at FF with far-sink clock buffers); top: -20.6 ps at FF (33 endpoints) in the release, -25.7 ps at FF (26) on the 8-row stacks | clean build of `9865eb6`; `runs/partition_far_sinks.rst`; `runs/top_route_grid.rst` |
| Routing, DRC, LVS | clean | partition: clean (0 router markers, DRC and LVS pass); top: 21 router markers, 1 LVS short group and 220 DRC markers in the release; 1 router marker (M3 spacing at a partition pin), 2 DRC markers (M5.AUX.3) and 1 LVS short group (VDD, VSS and the east partitions' `scan_out[2]`) on the 8-row stacks | clean build of `9865eb6`; `runs/top_route_grid.rst` |
| Global route overflow, top | none | 0 tracks with the 8-row stacks (90 before) | top flow of commit `07f193d`, `runs/partition_operand_register.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit (sign-off ir passes); top 3.12% VDD, 3.52% VSS in the release, 7.58% VDD and 10.17% VSS on the 8-row stacks, at the east ends of the bands north and south of the partitions | clean build of `9865eb6`; `runs/top_route_grid.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition: within every limit (clock slew 58.9 ps at TT with far-sink clock buffers); top in the release: clock slew 52.7 ps, port skew 40.7 ps, 930 pins over the slew limit at SS, 11 over capacitance; on the 8-row stacks: clock slew 77.6 ps on 5 pins, port skew 69.7 ps, 504 slew and 2 capacitance pins | clean build of `9865eb6`; `runs/partition_far_sinks.rst`; `runs/top_route_grid.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.0% routed with far-sink clock buffers (the check allows 60% and fails by less than 0.05 points); 60.6% in the release | `make check-floorplan`, `runs/partition_far_sinks.rst` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass | clean build of `9865eb6`, and the partition since |
| SLVT share | at most 25% of cells | partition 22.7% in the release, 12.2% with the operand registers; all levels 17.3% | `make check-vt-*` on the final databases |
| Cells, partition | about 24,000 | 26,606 synthesized, 31,934 routed in the release; 31,332 routed with the operand registers | clean build of `9865eb6`; `runs/partition_operand_register.rst` |
| Cells, top own | about 20,000 | 50,813 synthesized (2.5 times the estimate, within the size check), 59,298 placed | clean build of `9865eb6` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 689 (4 x 712 with the operand registers); top 30 chains, 23,025 flops, longest 918 | `make check-scan-*` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL; the bench (signoff `bench`, `gatesim` and `mutants` pass at both levels, and at the
top also on the entry-gate change of `f08b714`); equivalence, crossings, constraints, exceptions and SDC checks at both
levels; the four-state, scan-shift, floorplan and Vt checks, each seen to fail on a bad input; the partition's own
sign-off (SIGNOFF PASS on `4a15c86`, built stage by stage); the top's macros inside the die, its port buffers and its
antenna check (a stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the
top's global-route overflow; the top's route shorts. CI passes 11 of 11 in a fresh clone of commit `fbcad80`
(15 min 39 s), and did in one of `2fc3481` (12 min 54 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- The partition's pass has not been repeated by a clean build, and its margins are small (setup 3.1 ps, hold 0.2 ps,
  clock slew 1.1 ps).
- The partition's utilization, 60.0% routed by the floorplan check against 60% (it fails by less than 0.05 points).
- Top setup, -156.0 ps at SS on the 8-row stacks (-263.5 in the release): from a queue macro's read address into
  `fetch_info`, the return assembler into `ret_data`, and `ret_ready` into the return queue's entry gates. Repair at
  global route took it from -270.1 to -151.1 ps; legalizing repair's cells loses about 70 ps, cause not traced.
  With the entry-gate change (`f08b714`), the global-route stage ends at -92.8 ps (TNS -5.3 ns), but a queue
  macro's clock net read 237 ps of wire there, which broke its hold (-221.6 ps at FF); that top was not routed. The top's
  post-route ECO stays off (`TOP_ECO = 0`).
- Top hold (-25.7 ps at FF into the queue macros' write data), slew (504 pins at SS) and capacitance (2 pins).
- Top clock slew (77.6 ps at TT on 5 pins) and port skew (69.7 ps at SS), both within their limits in the release:
  legalization at global route moves registers after the tree is built.
- The top's routing, DRC and LVS: 1 router marker at a partition pin, 2 M5.AUX.3 markers, and 1 LVS short group
  at the east partitions' `scan_out[2]` pin.
- The top's IR drop: 7.58% (VDD) and 10.17% (VSS) against 2%, at the east ends of the bands north and south of the
  partitions; the grid there has not been examined. `make check-top-ir` was not run on this grid.
- The top's `levels` item: the routed top was built on an earlier partition, whose own run is OPEN.
- Port budgets: `make check-budgets` on the second top run: the functional maxima fail (inputs up to 668.2 ps,
  outputs up to 661.1 ps, against 500 ps); the minima hold, and the shift mode's SDC passes. Not run on the release.
- Flat timing fails in every mode and corner (release: func SS setup -263.4 ps); not run on the later builds.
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
