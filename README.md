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
recorded in `runs/tau_top_place.txt`. The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. RTL freeze is declared on the RTL of commit `8b59ff0`; later RTL changes need a
reason from a report, a review finding or a failing test. Both levels have been rebuilt from a clean checkout in this pass,
the top through a bounded detailed route and the partition into the last iterations of its detailed route (flow of
commit `44bff22` for the partition, `5ad9637` and the later global- and detailed-route changes for the top); each
figure names its run, and each run has a record in `runs/` and a row in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload` |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | placed -38.4 ps; after the tree -66.1 ps; global route, repaired, -105.8 ps (TNS -25.3 ns) | `runs/partition_route.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | placed +2.3 ps; after the tree -118.2 ps; global route, unrepaired, -330.8 ps | `runs/tau_top_place.txt`, `runs/top_route.rst` |
| Hold | met at FF | partition 0 after the tree (3,240 buffers), -1.7 ps at global route; top -13.7 ps after the tree (3,049 cells), -123.9 ps at global route | `runs/partition_route.rst`, `runs/top_route.rst` |
| Routing | clean | partition: see `runs/partition_route.rst`; top: 1,960 tracks of global-route overflow, detailed route bounded at two iterations: 10,923 markers | `runs/partition_route.rst`, `runs/top_route.rst` |
| GDS, IR drop, flat timing, sign-off | SIGNOFF PASS; 3% per rail | not reached at this commit: the partition's detailed route was in its last iterations and the top's in its first | `runs/partition_route.rst`, `runs/top_route.rst` |
| Partition utilization | 53% | 53% at the floorplan, 58% placed, 63% at global route | `make check-floorplan`, `runs/partition_route.rst` |
| Outline | 1.2:1, channels at most 12 um | die 260.2 x 216.8 um (1.2:1), 7.8 um channel, 78.6 um spine; held as sign-off goals | `runs/tau_top_place.txt` |
| SLVT share | at most 25% of cells | partition 16.9% placed, 22.2% at global route | `make check-vt-bank_partition` |
| Cells, partition | about 24,000 | 26,610 synthesized, 34,683 at global route | `runs/partition_fp_adders.rst`, `runs/partition_route.rst` |
| Cells, top own | about 20,000 | 50,821 synthesized (2.5 times the estimate, within the size check's 60,000) | `runs/top_synthesis_mapping.rst`, `runs/top_return_stage.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | partition 4 x 688; top 13 core chains of 916 or 917 and 1 fabric chain of 57 | `make check-scan-bank_partition`, `build/tau_top/scan_chains.txt` |

Closed: the specification and review table; coverage at both levels (in CI); both protocol models; the full RTL and
its freeze; the bench (twelve runs, signoff `bench` and `mutants` pass at both levels); the four-state, scan-shift,
floorplan and Vt checks, each seen to fail on a bad input; `signoff run --early` at both levels; both levels placed on
the designed floorplan.

Open, each recorded in `runs/` and, where a check fails, in `signoff/pending`:
- Setup at both levels. The partition misses by about 100 ps at global route through the FP32 adder that two banks
  share (launch and capture registers 47 ps apart on the tree). The top's worst path runs from `ret_ready` to the
  return queue's entry clock gates, which the tree clocks 151 ps before the registers' mean.
- The top's routing: 1,960 tracks of global-route overflow at the feedthrough pins on the west and east edges and in
  the northern band, and no repair at global route. Its detailed route stops after two iterations
  (`TOP_DROUTE_END_ITER` = 1, which the router counts from zero; at this size an iteration takes about 50 minutes),
  and left 10,923 markers (43,742 after the first), so it is not clean.
- The top's clock tree is about 580 ps deep at SS, and the launch and capture paths of two register groups share
  little, so the 5% derates cost about 30 ps of hold at FF on every port and scan path between groups.
- The partition's 865 pins fill every second M4 track of its east edge; the detailed router spent its last hour
  on a handful of markers there.
- The top's figures past placement come from stages run by hand on timing models of the partition's clock-tree
  stage, while the partition was still routing (`runs/top_route.rst`); `make top-final` runs them on the routed
  views.
- Mutants meet both bars at both levels (partition 28 of 30 and 14 of 20, top 30 of 30 and 19 of 20), but nine
  survivors have no test that can tell them from the design: in the bank slice, write and read enables stuck on
  that only rewrite a row with the data it already holds or add idle reads, a kind that the dispatcher never
  sends, and the reset of `result_valid`, whose only effect is a write that the specification allows after a core
  reset.
- CI takes about 27 minutes, mostly the Verilator builds of the two sign-off benches, their mutants and coverage.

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
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
