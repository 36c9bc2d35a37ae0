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
routed by its flow of commit `11a7861` (`runs/signoff.rst`, "Second top run on the closure flow"), and
`runs/bank_partition_route.png` the partition routed by the flow of commit `de7cb6f` (`runs/signoff.rst`, "Partition
after the closure work"). The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. Release 1.0 (`doc/release.rst`) is the clean build of commit `9865eb6`: `make
signoff THREADS=8` in a fresh clone with an empty `build/` (2 h 53 min, `runs/signoff.rst`, "Sign-off from a clean
checkout of 9865eb6"). Its verdicts: `bank_partition` SIGNOFF OPEN (27 passed; open: slack) and `tau_top` SIGNOFF
OPEN (22 passed; open: routing, ir, drc, lvs, slack, electrical, levels); `signoff run --release` gives SIGNOFF FAIL
at the partition (28 passed; failed: slack) and SIGNOFF FAIL at the top (23 passed; failed: routing, ir, drc, lvs, slack, electrical, levels) at the top.

After the release, the partition changed: each FP32 adder takes its operands from a register of its own (an RTL
change, with the FADD loop's sign-off report as its reason), the outline is held at the specification's, and a
post-route ECO in two rounds gives its final database (`runs/partition_operand_register.rst`). On commit
`b35d44e`, whose partition flow built it stage by stage, the partition's sign-off reads SIGNOFF OPEN (27 passed; open: clocks): setup +4.2 ps at SS, hold +6.5 ps at FF, and 6 of 2,848 clock pins at up to 73.4 ps at TT against 60 ps. The top's grid now stacks at most 8
rows of cuts into the partitions and has no M5 straps in the channels between them, and its global route ends
without overflow (90 tracks before), so repair at global route is on by default; the detailed route of a top built on both was killed for lack of
memory, beside other runs, and that top has not been judged. RTL freeze is declared on the RTL of commit `8b59ff0`;
later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. The figures below come from the clean build of
`9865eb6` unless a row names another run; each run has a record in `runs/` and a row in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, every sign-off run |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: -78.2 ps at SS in the release; +4.2 ps at SS with the adders' operand registers, after its post-route ECO with the adders' operand registers | clean build of `9865eb6`; `runs/partition_operand_register.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -263.5 ps at SS (1,599 endpoints, TNS -56.7 ns), -76.8 ps at TT, +35.4 ps at FF; output setup -135.6 ps at the feedthrough outputs | clean build of `9865eb6` |
| Flat timing | met in every mode and corner | fails: func SS setup -263.4 ps, hold -25.2 ps (func SS) to -4.3 ps (shift TT); model vs flat: setup within 24.6 ps, hold within 56.2 ps, no pin hidden | `make check-flat-timing`, clean build of `9865eb6` |
| Hold | met at FF | partition: met (+1.2 ps in the release; +6.5 ps at FF with the operand registers); top: -20.6 ps at FF (33 endpoints), -18.0 ps at SS (6) | clean build of `9865eb6`; `runs/partition_operand_register.rst` |
| Routing, DRC, LVS | clean | partition: clean (0 router markers, DRC and LVS pass); top: 21 router markers and 1 short at two pin corners, 1 LVS short group, 220 DRC markers at the partitions' supply stacks | clean build of `9865eb6` |
| Global route overflow, top | none | 0 tracks with the 8-row stacks (90 before) | top flow of commit `07f193d`, `runs/partition_operand_register.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition 0.78%; top 3.12% VDD, 3.52% VSS as the command models the partitions' current, a `tool:` row; `make check-top-ir`, which stands in, reads 1.55% and 1.82% and passes | clean build of `9865eb6`; second top run, `runs/top_power_grid.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition: within every limit in the release, clock slew 73.4 ps at TT on 6 of 2,848 clock pins with the operand registers with the adders' operand registers; top: clock slew 52.7 ps, port skew 40.7 ps, but 930 pins over the slew limit at SS and 11 over the capacitance limit | clean build of `9865eb6`; `runs/partition_operand_register.rst` |
| Partition utilization | 53% | 53.4% at the floorplan, 60.3% routed with the operand registers (the check allows 60%); 60.6% in the release | `make check-floorplan` |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass | clean build of `9865eb6`, and the partition since |
| SLVT share | at most 25% of cells | partition 22.7% in the release, 12.2% with the operand registers; all levels 17.3% | `make check-vt-*` on the final databases |
| Cells, partition | about 24,000 | 26,606 synthesized, 31,934 routed in the release; 31,332 routed with the operand registers | clean build of `9865eb6`; `runs/partition_operand_register.rst` |
| Cells, top own | about 20,000 | 50,813 synthesized (2.5 times the estimate, within the size check), 59,298 placed | clean build of `9865eb6` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 689 (4 x 712 with the operand registers); top 30 chains, 23,025 flops, longest 918 | `make check-scan-*` |

Closed: the specification and review table; coverage at both levels (in CI, and in every sign-off run); both
protocol models; the full RTL and its freeze; the bench (signoff `bench`, `gatesim` and `mutants` pass at both
levels); equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift,
floorplan and Vt checks, each seen to fail on a bad input; the partition's routing, DRC, LVS, IR, electrical limits
and hold in both modes, and, with the adders' operand registers, its setup; the top's clock structure (clock slew
and port skew within their limits), its macros inside the die, its supply grid, its port buffers and its antenna
check (a stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's
global-route overflow. CI passes 11 of 11 in a fresh clone of commit `2f096d2` (17 min 28 s); it has not been run
on the commits after `9865eb6`.

Open, each recorded in `runs/` and listed in `signoff/pending`:
- The partition's clock slew: 73.4 ps at TT on 6 of 2,848 clock pins against 60 ps, at bank 3's select-stage registers, from long leaf and branch nets; the leaf clusters narrowed from 20 to 16 um made it worse (1 pin at 63.6 ps before), and the ECO's clock-buffer upsizing worse still (25 pins), so the ECO repairs no clock net by default. The partition's setup, open in the release at -78.2 ps, is met since the adders' operand registers.
- The partition's utilization, 60.3% routed against 60%.
- Top setup, -263.5 ps at SS in the release: the return assembler's sums into `ret_data`, the broadcast into the
  partitions and the return queue's `ret_ready` into its clock gates' enables, with routed nets driven by cells that
  placement sized for shorter wires. Hold misses by up to 21 ps, and 930 pins are over the slew limit at SS. The
  release's flow had no repair after the clock tree; repair at global route is now on: on one run it took setup
  from -241.9 to -103.5 ps and hold from -34.5 to -3.2 ps, on the next setup from -270.1 to -299.2 ps (the hold
  repair and legalization after the setup repair undid it) with hold met. The top's post-route ECO, whose route
  diverged on its one run, stays off (`TOP_ECO = 0`).
- The top's routing and LVS: 21 markers and one short group at u_part2's north-edge M5 pins beside the channel's M5
  straps and beside VDD on M6 at u_part1's north-east corner; the channel straps are gone from the flow since
  commit `07f193d`, whose routed top has not yet been judged.
- The top's DRC: 220 markers (M6 wider than 640 nm and V7 enclosure) at the partitions' supply stacks, 20 cuts tall
  in the release's flow and at most 8 since commit `07f193d`, not yet judged.
- The top's IR drop: the command feeds each partition's whole current into the top's grid at the midpoints of its 17
  M5 supply straps, where the layout draws it along the straps, so the item stands as a `tool:` row, and `make
  check-top-ir` (the same analysis with the current spread along the straps) stands in: it read 1.55% (VDD) and
  1.82% (VSS), within the top's 2%, on the second top run; it was not run on the release, nor on the 8-row stacks.
- Port budgets: `make check-budgets` on the second top run: the functional maxima fail (inputs up to 668.2 ps,
  outputs up to 661.1 ps, against 500 ps); the minima hold, and the shift mode's SDC passes. Not run on the release.
- Flat timing fails in every mode and corner (release: func SS setup -263.4 ps).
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
