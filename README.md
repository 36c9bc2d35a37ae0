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

The design is **not signed off**: the partition is, the top is not. The figures below come from the build of commit
`1a3e239` from an empty build directory (`runs/build_1a3e239.rst`): every stage ran once on inputs equal to that
commit's, the partition and the top's synthesis started at `57a6198` (same files for those stages) and the checkout
moved to `1a3e239` before the top's floorplan; it is not the single `make signoff` command in a fresh clone. The
later commits change no stage script or input of the default flow: only make's dependencies, settings that are off by
default (the top's post-route ECO, a slew limit in the partition's models), the pending list and the records. Its
verdicts:

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `bank_partition` | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 29 passed |
| `tau_top` | SIGNOFF OPEN, 25 passed; open: ir, slack, clocks, electrical | SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical |

The top's verdicts are from runs on the pending list of commit `d0e9ec4`. The first `--record` run, on the earlier
list, read SIGNOFF FAIL (21 passed; failed: routing, drc, lvs, clocks, levels) only because rows named misses that
this build no longer has (0 router markers, 0 DRC markers, LVS clean, clock slew 56.3 ps, the partition passes);
those rows were removed. What stays open at the top: setup
(-110.0 ps at SS), output setup (-12.2 ps), hold (-10.8 ps at FF), slew (525 pins at SS), capacitance (2 pins),
port skew (48.4 ps against 45.5 ps), and IR drop as sign-off computes it (4.17% VDD, 4.49% VSS, at the partitions'
feed nodes only; a `tool:` row, with `make check-top-ir` passing at 1.44% and 1.82%). Release 1.0 (`doc/release.rst`)
was first made from the clean build of `9865eb6`; `doc/release.rst` now gives this build.

RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a reason from a report, a review finding or a failing test.

Every miss is on `signoff/pending` with its figure and cause. Each run has a record in `runs/` and a row in
`runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both levels of `1a3e239` |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks, on RTL and on the final netlists | sign-off bench and gatesim, `1a3e239` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: +3.1 ps at SS, after its post-route ECO | `runs/build_1a3e239.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -110.0 ps at SS (347 endpoints, TNS -9.2 ns), TT and FF met; output setup -12.2 ps (-263.5 ps in the release of `9865eb6`) | `runs/build_1a3e239.rst` |
| Flat timing | met in every mode and corner | fails: func SS setup -106.7 ps; hold -17.7 ps (shift TT) to -23.7 ps (func FF); model vs flat: setup within 27.7 ps, hold within 53.8 ps, no pin hidden | `make check-flat-timing`, `runs/build_1a3e239.rst` |
| Hold | met at FF | partition: +0.2 ps at FF; top: -10.8 ps at FF (7 endpoints, into a queue macro's `wen_in`), -5.5 ps at SS | `runs/build_1a3e239.rst` |
| Routing, DRC, LVS | clean | clean at both levels: 0 router markers, DRC and LVS without a miss | `runs/build_1a3e239.rst` |
| Global route overflow, top | none | 0 tracks | `runs/top_queue_clock.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition within its limit; top by sign-off 4.17% VDD, 4.49% VSS, only at the partitions' feed nodes (own cells at most 1.46% and 1.81%); with each partition's current along its straps (`make check-top-ir`) 1.44% and 1.82% | `runs/build_1a3e239.rst`, `runs/top_grid_blockage.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition within every limit (clock slew 58.9 ps at TT); top: clock slew 56.3 ps, port skew 48.4 ps (14 of 2,659 port registers), 525 pins over the slew limit at SS, 2 over capacitance | `runs/build_1a3e239.rst` |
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
top's routing, DRC and LVS; its clock slew; its macros inside the die, its port buffers and its antenna check (a
stage of its own, 0 violations; the kit has no antenna rules, so sign-off marks antenna N/A); the top's global-route
overflow; the top grid's M5 straps, which a check in the power-grid stage keeps out of the partitions
(`runs/top_grid_blockage.rst`). The partition's timing model against the partition's own timing (`make check-timing-model`) passes at SS, TT and FF on the build of `1a3e239`: 6,904 checks a corner, none more than 2 ps apart. CI passes 11 of 11 in a fresh clone of commit `78eec28` (14 min 4 s), and did in ones of `6ff6229` (16 min 22 s) and `1a3e239` (15 min 48 s).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Top setup, -110.0 ps at SS (347 endpoints, TNS -9.2 ns, worst `cmd_compare[224]` into `u_part3`), and output
  setup -12.2 ps (`ret_data[207]`). The worst paths end at partition inputs whose wires the top never buffered: the
  partition's timing model carries no slew limit on its inputs, and 675 of its 2,464 input pins sat over 320 ps at SS
  on that routed top (`cmd_compare[224]` at 817 ps, 271 ps of wire delay and 187 ps of setup time at that transition;
  `runs/top_model_slew.rst`). With the limit in the models (`PARTITION_VIEW_INPUT_SLEW=320`, off by default) and setup
  repair over every endpoint, the global-route stage on that build's clock-tree database ended at -50.0 ps instead of
  -63.1 ps, and that top routed read -88.2 ps at SS by the route stage's extraction (259 partition inputs still over
  320 ps), against -110.0 ps; with the clock-tree stage run again on the limited models it ended at -107.2 ps, and no routed top
  with the limit has been signed off. Repair at global route otherwise works on the worst endpoint only, and
  of the 539 buffers that it adds, 131 end more than 5 um outside their nets' box after legalization; taken off (and the
  route made again), a scratch copy of the stage ended at -49.0 ps and -4.7 ps of hold instead of -63.1 and -20.5 ps,
  and routed read -82.4 ps (TNS -8.1 ns) by the route stage's extraction (`runs/top_model_slew.rst`); not yet in the
  flow or signed off. The top's post-route ECO
  stays off (`TOP_ECO = 0`): three ECO runs on the routed top ended no better than the route (`runs/top_eco.rst`).
- Top hold: -10.8 ps at FF (7 endpoints into queue macro 0's `wen_in`, which needs 50 ps of hold) and -5.5 ps at SS
  (`ft_in[130]` into the feedthrough).
- Top slew (525 pins at SS, no repair after routing) and capacitance (2 pins). Sign-off at the top does not see the
  675 partition inputs over 320 ps (the model has no limit there); flat timing shows them at the partitions' input
  buffers.
- Top port skew, 48.4 ps at SS against 45.5 ps (14 port registers of the return queue).
- The top's IR item: sign-off feeds each partition's whole current at the midpoints of its supply straps and reads 4.17% and 4.49%; a `tool:`
  row, with `make check-top-ir` (current along the partitions' straps) passing at 1.44% and 1.82%.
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
