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

The design is **not signed off**, and RTL freeze has not been declared. Figures come from the RTL and flow of commit
`e67a898` unless a row names another run; each run has a record in `runs/` and a row in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 atomics per cycle on distinct banks or combining lanes | 8.00 (FADD 4.04 at `FP_ADDERS` = 2) | sign-off bench, `+test=workload` |
| Cycles per extra pass | 1 | 1.00, every opcode | sign-off bench, `+test=workload` |
| Request-to-return latency | at most 13 cycles, equal for every bank | 10 on all 16 banks | sign-off bench, `+test=workload` |
| Core clock, partition | 909 ps at SS with 5% OCV | placed, ideal clock: WNS -27.3 ps; after the clock tree -41.3 ps | `runs/partition_fp_adders.rst`, `runs/partition_cts_route.rst` |
| Core clock, top | 909 ps at SS with 5% OCV | placed, ideal clock: WNS -19.4 ps, TNS -24.3 ps, 2 endpoints | `runs/top_return_stage.rst`, `runs/tau_top_place.txt` |
| Hold | met at FF | partition after the clock tree: +8.2 ps (3,884 hold buffers); top not measured | `runs/partition_cts_route.rst` |
| Routing, GDS, IR drop, flat timing | clean, 3% per rail | not reached: the partition's global route overflowed | `runs/partition_cts_route.rst` |
| Partition utilization | 53% | 53% at the floorplan, 58% placed | `make check-floorplan` |
| Outline | 1.2:1, channels at most 12 um | die 260.2 x 216.8 um (1.2:1), 7.8 um channel, 78.6 um spine | `runs/tau_top_place.txt` |
| SLVT share | at most 25% of cells | partition 17.2%, whole block 13.5% placed | `make check-vt-bank_partition`, `make check-vt-tau_top` |
| Cells, partition | about 24,000 | 26,610 synthesized | `runs/partition_fp_adders.rst` |
| Cells, top own | about 20,000 | 50,821 synthesized (2.5 times the estimate, within the size check's 60,000) | `runs/top_synthesis_mapping.rst`, `runs/top_return_stage.rst` |
| Scan | full scan, chains of about 1,000 flops or fewer | partition 4 x 688; top 13 core chains and 1 fabric chain; shift simulation passes on the partition | `make check-scan-bank_partition` |

Closed: the specification and review table; coverage at both levels (in CI); both protocol models; the full RTL; the bench (twelve runs, signoff
`bench` and `mutants` pass at both levels); the four-state, scan-shift and Vt checks on the
partition; `signoff run --early` at both levels; both levels placed on the designed floorplan.

Open, each recorded in `runs/`:
- The partition's routing. The minimum input delay now takes the top broadcast register's clock-to-output (25 ps),
  and the macros stand in two columns against the west edge, which took the global route from 5,580 overflowing
  edges to 15 cells over by one track (`runs/partition_macro_floorplan.rst`). Setup after the clock tree is
  -66.1 ps, through the FP32 adder that two banks share.
- The top's clock tree and routing, both GDS files, the hand-off views, flat timing, IR drop and the full sign-off
  runs. The stages exist (`make top-final`, `make check-flat-timing`); a trial clock tree of the top on a
  partition model of the clock-tree stage balanced its register groups to within 20 ps at 565 ps, but left hold at
  -76.6 ps after 14,422 hold buffers and setup at -119 ps.
- RTL freeze.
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
| `make ci` | The test command. Runs what `.ci/run` runs: documents, `signoff run --only lock,design,bench,mutants` at both levels, the partition through scan stitching with its constraint, macro, supply, floorplan, scan-shift and Vt checks, the four-state simulation, and `signoff run --early` at both levels. Ends with a passed/failed count. |
| `make -f tb/bench.mk bench` | All twelve bench runs in Verilator. |
| `make partition-place`, `make top-place PARTITION_STAGE=place` | The flow of each level through detailed placement, one database a stage in `build/`; the top reads the partition's placed abstract until the partition is routed. |
| `make partition-cts` | The partition's clock tree and repair. |
| `make signoff` | Every level as far as the flow goes, the sign-off command at each level and the project's own checks (hours). |
| `make model` | The two Murphi models (about five minutes). |
| `signoff run signoff/bank_partition.toml` | The sign-off of a level (after its flow has run to GDS). |

`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.
