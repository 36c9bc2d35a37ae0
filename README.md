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

The picture is the placed top (partitions as abstracts, spine logic in grey, queue macros in green), from the run
recorded in `runs/tau_top_place.txt`. The routed layouts of the signed-off pass are `runs/tau_top_route.png` and
`runs/bank_partition_route.png` (`runs/top_route.rst`, `runs/partition_route.rst`). The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a
reason from a report, a review finding or a failing test. Both levels have reached GDS and a whole `signoff run`:
the partition's ends `SIGNOFF FAIL` with every failed item on `signoff/pending` (its recorded run fails only on the
stale pending row for the record, since removed), the top's `SIGNOFF FAIL` with 8 checks failed in its recorded run, all of
them listed in `signoff/pending`. Flat timing is measured and fails. The figures below come from the flow of commit
`9000082` (both levels' routed databases), the sign-off configuration of commit `1eb102b` and the top GDS of commit
`edf8a4c`, unless a row names another; each run has a record in `runs/` and a row in `runs/index.rst`, and the sign-off runs are in
`runs/signoff.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload`, both sign-off runs |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | routed and extracted: -97.1 ps at SS, 376 endpoints (TNS -21.6 ns); TT +117.5 ps, FF +177.9 ps | `runs/signoff.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | routed (unfinished) and extracted: -411.1 ps at SS (TNS -73.4 ns) | `runs/signoff.rst`, `runs/top_route.rst` |
| Flat timing | met in every mode and corner | fails: func SS setup -411.1 ps, FF hold -103.4 ps, shift SS hold -81.6 ps | `make check-flat-timing`, `runs/signoff.rst` |
| Hold | met at FF | partition -0.97 ps (4 endpoints); top -103.4 ps (758 endpoints) | `runs/signoff.rst` |
| Routing, DRC, LVS | clean | partition: 44 router markers at the east pin edge, 5 shorts, DRC deck clean; top: 10,297 markers and 477 shorts from a detailed route bounded at two iterations | `runs/partition_route.rst`, `runs/top_route.rst`, `runs/signoff.rst` |
| IR drop | 3% per rail (partition 1%, top 2%) | partition 0.64%; top 8.62% VDD, 7.19% VSS inside the partitions' outlines, with the partitions' 43.3 mW each | `runs/signoff.rst` |
| Electrical and clock limits | slew 320 ps, clock slew 60 ps at TT, port skew 45.5 ps | partition: 184 pins over (159 scan-enable pins), clock slew 156 ps; top: scan enable unbuffered in the signed-off database (mended in the flow since), port skew 124.8 ps, clock slew 581 ps | `runs/signoff.rst` |
| Partition utilization | 53% | 53% at the floorplan, 58% placed, 62.8% routed (the check allows 60%) | `make check-floorplan`, `runs/signoff.rst` |
| Outline | 1.2:1, channels at most 12 um | die 260.172 x 216.81 um, sign-off goals pass | `runs/signoff.rst` |
| SLVT share | at most 25% of cells | partition 22.2%, all levels 16.7% | `make check-vt-*` on the final databases |
| Cells, partition | about 24,000 | 26,606 synthesized, 34,683 routed | `runs/signoff.rst` |
| Cells, top own | about 20,000 | 50,813 synthesized (2.5 times the estimate, within the size check), 62,091 routed | `runs/top_synthesis_mapping.rst`, `runs/signoff.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | shift simulation passes on the final databases: partition 4 x 688; top 30 chains, 22,979 flops, longest 917 | `make check-scan-*`, `runs/signoff.rst` |

Closed: the specification and review table; coverage at both levels (in CI, and in both sign-off runs); both
protocol models; the full RTL and its freeze; the bench (signoff `bench`, `gatesim` and `mutants` pass at both
levels); equivalence, crossings (with the top's entries), constraints, exceptions and SDC checks at both levels; the
four-state, scan-shift, floorplan and Vt checks, each seen to fail on a bad input; both levels placed on the designed
floorplan and taken to GDS.

Open, each recorded in `runs/` and listed in `signoff/pending`:
- Setup at both levels. The partition misses by 97 ps through the FP32 adder that two banks share (launch and
  capture registers 47 ps apart on the tree). The top misses by 411 ps on the unfinished route's parasitics.
- The top's routing: 1,960 tracks of global-route overflow at the feedthrough pins on the west and east edges and in
  the northern band, no repair at global route, and a detailed route bounded at two iterations
  (`TOP_DROUTE_END_ITER` = 1, counted from zero; at this size an iteration takes about an hour), which leaves
  about 10,300 markers and 477 shorted net groups, VDD to VSS among them.
- The partition's 865 pins fill every second M4 track of its east edge; its route, bounded at 20 iterations
  (`PARTITION_DROUTE_END_ITER`), leaves 44 markers there, and rerouting their nets in place made 127.
- Electrical limits: scan enable's buffers in the partition drive over 100 SE pins each; the top's signed-off
  database drove all 12,134 from the port (the flow now buffers it, commit `15fb522`, routed globally only); the top
  buffers no port (47 ports), and clock slew and port skew at the top are far over their limits, with a tree about
  600 ps deep.
- The top's IR drop: 8.6% on VDD against 2%, peaking inside the partitions' outlines once each copy draws its own power.
- Partition utilization 62.8% against at most 60%, from 3,240 hold buffers and repair growth.
- The top stages past placement in the signed-off database ran on timing models of the partition's clock-tree
  stage; the rebuilt top (scan enable buffered, tree on the routed views) was taken to global route only, where
  it is worse: setup -488.7 ps, hold -263.2 ps.
- `check-flat-timing` has been seen to fail on its bad input, but never yet to pass, since the design fails too.
- Mutants meet both bars at both levels (partition 28 of 30, and 14 of 20 control mutants; the top killed all in
  its run), but the partition's survivors have no test that can tell them from the design: in the bank slice,
  write and read enables stuck on that only rewrite a row with the data it already holds or add idle reads, a kind
  that the dispatcher never sends, and the reset of `result_valid`, whose only effect is a write that the
  specification allows after a core reset.
- CI takes about 25 minutes (24 min 43 s in a fresh clone at this pass), mostly the Verilator builds of the two sign-off benches, their mutants and coverage.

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
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level (with `--record`, which writes `runs/signoff.csv`) and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
