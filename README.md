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

The design is **not signed off**. RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a
reason from a report, a review finding or a failing test. The latest whole runs of both levels are in
`runs/signoff.rst`: the partition's sign-off in a checkout of commit `fbaf251` ("Partition sign-off with the shift
mode's minima") ends `SIGNOFF OPEN` on setup alone, and the top's, from its flow of commit `11a7861` judged in a
checkout of commit `36bb970` ("Second top run on the closure flow"), ends `SIGNOFF OPEN` with routing, ir, drc, lvs,
slack, electrical and levels open. Every miss is on `signoff/pending` with its figure and cause. These runs were made
stage by stage in checkouts of main on cached stages whose inputs are unchanged (content stamps), not by one `make
signoff` from an empty build; the last such run is the clean build of commit `5a7b66a` (section "Sign-off from a
clean checkout"). The figures below come from the two latest runs unless a row names another; each run has a record
in `runs/` and a row in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both sign-off runs |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: -76.4 ps at SS, 361 endpoints (TNS -9.4 ns); +122.3 ps at TT | partition sign-off with the shift mode's minima |
| Core clock, top | 909 ps at SS with 5% OCV | routed and extracted: -153.0 ps at SS (1,495 endpoints, TNS -68.1 ns), +26.2 ps at TT, +91.1 ps at FF; output setup -120.2 ps at the feedthrough outputs | second top run on the closure flow |
| Flat timing | met in every mode and corner | fails: func SS setup -153.0 ps, hold -44.1 ps (func SS) to -31.3 ps (shift FF); model vs flat: setup within 25.1 ps, hold within 57.1 ps, no pin hidden | `make check-flat-timing`, second top run |
| Hold | met at FF | partition: met in both modes (+0.23 ps at FF); top: -31.2 ps at FF (124 endpoints), -38.5 ps at SS (45, feedthrough inputs) | both latest runs |
| Routing, DRC, LVS | clean | partition: clean (0 router markers, DRC and LVS pass); top: 18 router markers and 3 shorts at two pin corners, 1 LVS short group, 240 DRC markers at the northern band's supply via stacks | both latest runs |
| IR drop | 3% per rail (partition 1%, top 2%) | partition 0.78%; top 3.12% VDD, 3.52% VSS as the command models the partitions' current, a `tool:` row; `make check-top-ir`, which stands in, reads 1.55% and 1.82% and passes | both latest runs, `runs/top_power_grid.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition: within every limit; top: clock slew 51.2 ps, port skew 36.0 ps, ports buffered, but 938 pins over the slew limit at SS and 13 over the capacitance limit | both latest runs |
| Partition utilization | 53% | 53% at the floorplan, 60.6% routed (the check allows 60%); 62.9% in the clean build | `make check-floorplan`, partition sign-off with the shift mode's minima |
| Outline | 1.2:1, channels at most 12 um; fixed at RTL freeze: top at most 56,410 um2, partition at most 8,505 um2 | die 260.172 x 216.81 um (56,408 um2), partition 90.774 x 93.69 um (8,504.6 um2), sign-off goals pass | both latest runs |
| SLVT share | at most 25% of cells | partition 22.7%, all levels 17.1% | `make check-vt-*` on the final databases |
| Cells, partition | about 24,000 | 26,606 synthesized, 31,939 routed | partition sign-off with the shift mode's minima |
| Cells, top own | about 20,000 | 50,813 synthesized (2.5 times the estimate, within the size check), 59,044 placed | `runs/top_synthesis_mapping.rst`, second top run |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 689; top 30 chains, 23,025 flops, longest 918 | `make check-scan-*`, both latest runs |

Closed: the specification and review table; coverage at both levels (in CI, and in both sign-off runs); both
protocol models; the full RTL and its freeze; the bench (signoff `bench`, `gatesim` and `mutants` pass at both
levels); equivalence, crossings, constraints, exceptions and SDC checks at both levels; the four-state, scan-shift,
floorplan and Vt checks, each seen to fail on a bad input; the partition's routing, DRC, LVS, IR, electrical limits,
clocks and hold in both modes; the top's clock structure (clock slew and port skew within their limits), its macros
inside the die, its supply grid, its port buffers and its antenna check (a stage of its own, 0 violations; the kit has
no antenna rules, so sign-off marks antenna N/A). CI passes 11 of 11 in a fresh clone of commit `2f096d2` (17 min
28 s, beside the top's ECO route; later commits change only documents, run records, pending rows and a comment in the top's make file).

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Partition setup, -76.4 ps at SS through the FP32 adder that two banks share (`u_bank3.fadd_old_word` to
  `u_bank2.other_word`, and the same bank's `result_new` at -71 ps): the path is about 0.8 ns of logic in the
  one-cycle ALU loop. Three attempts to place the shared adder between its banks failed
  (`runs/partition_closure.rst`); the adder already runs a near and a far path side by side. The partition's
  utilization, 60.6% routed against 60%, is open too.
- Top setup, -153.0 ps at SS only: the return assembler's sum from `tile_data` to `ret_data`, the broadcast into the
  partitions and the return queue's read address to `fetch_info`, with routed nets driven by cells that placement
  sized for shorter wires. Hold misses by 31 to 39 ps (feedthrough inputs, return assembler to the queue macros),
  and 938 pins are over the slew limit at SS. The post-route ECO that repairs them feeds the final database when
  `TOP_ECO = 1`: on this run's routed top it took setup to about -76 ps and hold to +2 ps by its own estimate, but
  its detailed route stopped on a pin without access point (`DRT-1231`). Its retry now reads that pin from the
  router's log and takes its net's wires off; the second start passed the pin, but the route then diverged (59,039, 18,456 and 62,838 markers after
  its first three iterations) and was stopped (`runs/signoff.rst`). The ECO is off by default until a run of it passes.
- The top's routing: 18 markers after 16 iterations (from 10,012 after the first run's two), at u_part2's
  north-edge M5 pins (shorts with the top's M5 obstruction and VSS shapes next to the edge) and beside VDD on M6 at
  u_part1's north-east corner; global route still ends with 90 tracks of overflow, 77 of them on M6.
- The top's DRC: M6 wider than 640 nm and V7 enclosure at the supply via stacks in the northern band (239 markers on
  the deck's sampled windows, the same in the first run). The partitions' grid stacks M5 to M8 with no row limit, so
  each stack is as tall as its M8 strap (20 cuts); the spine's stacks keep four rows.
- The top's IR drop: the command feeds each partition's whole current into the top's grid at the midpoints of its 17
  M5 supply straps, where the layout draws it along the straps, so the item stands as a `tool:` row, and `make
  check-top-ir` (the same analysis with the current spread along the straps) stands in: on the 5.4 um mesh it
  reads 1.55% (VDD) and 1.82% (VSS), within the top's 2%.
- Port budgets: `make check-budgets` compares the functional and the shift mode's SDC against the top's measured
  times. On the second top run the functional maxima fail (inputs up to 668.2 ps, outputs up to 661.1 ps, against
  500 ps); the minima hold, and the shift mode's SDC passes.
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
| `make partition-final`, `make top-final` | Each level's clock tree, global and detailed route, GDS and hand-off views; the top's tree and routing read the routed partition's views, and `make top-final` also runs the top's antenna check (`build/tau_top/antennas.rpt`). |
| `make partition-eco`, `make top-eco` | Repair on each level's routed database and a new route of only the nets that it changes (`10_eco.odb`, and `11_eco.odb` for the partition's second round); with `TOP_ECO=1`, the top's ECO output becomes its `final.odb`; `make partition-eco-report` and `make top-eco-report` give timing, slew and clock slew before and after, one session a corner. |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`) and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `make check-flat-timing`, `make check-timing-model`, `make check-budgets`, `make check-top-ir` | Flat timing of both levels (with the partition's model against it), the partition's model against the partition, the partition's budgets against the top's timing, and the top's static drop with each partition's current along its straps; each has a `-fails` target (or, for the model, a run on the old views) that must fail. |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
