==========================
Sign-off: the first runs
==========================

The first whole ``signoff run`` at each level, on the databases of the
first routed pass (``runs/partition_route.rst``, ``runs/top_route.rst``),
flow of commit 9000082. Each run's verdict is its tool's last line; every
failed item is in ``signoff/pending`` with its figure. The project's own
checks on the same final databases follow. ``runs/signoff.csv`` is written
by ``signoff run --record`` and holds the recorded run's main figures.

bank_partition
==============

``signoff run signoff/bank_partition.toml -j 6 --out
build/signoff/bank_partition`` on the partition's ``final.odb`` and
``final.gds`` (bounded route, 44 router markers), 38 minutes::

    SIGNOFF FAIL bank_partition (not signed off): 22 passed; failed: routing,
    lvs, slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Passed: lock, placement, grid, size, structure, design, equiv, crossings,
macros, parasitics, corners, exceptions, constrained, sdc, power, rtl,
coverage (lines and branches 100%), ir (0.64%, 4.5 mV, static from the M5
pins), bench, gatesim, drc (the deck on 36 of the die's 100 windows) and
mutants (93.3%, control 70%). The failures, from the run's own lines::

    FAIL  routing      4 of 15 items passed
      rules/Metal_Spacing/M3: 13 ... VDD and _02199_ at 88.018 71.010 um ...
      rules/Short/M2: 5 ... _02240_ and _19139_ at 86.481 73.215 um ...
      (and seven more rule items, all at x 86.0 to 88.0 um)
    FAIL  lvs          6 of 7 items passed
      fail shorts: 5 shorts: _08581_ to net11263, net11443 to net11531 to net8004, ...
    FAIL  slack        33 of 36 items passed
      fail setup/func/SS: -0.097098 ns, gen_pair[0].gen_shared.odd_selected$_SDFF_PN0_/QN
        to u_bank0.other_word[24]$_DFF_P_/D; 376 of 5841 endpoints miss, by 21.56 ns in all
      fail hold/func/FF: -0.000966 ns, u_bank3.result_chan$_DFF_P_/QN
        to u_bank3.u_sram.u_macro/wdata_in[29]; 4 of 5841 endpoints miss
    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 156.44 ps (at most 60), u_bank2.select_row[1]$_DFF_P_/CLK; 53 of 2752 pins over
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 184 pins over; worst in_row[34]$_DFF_P_/SE 0.5448 ns (at most 0.32)
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for bank_partition: run once with --record, and commit it

A second whole run of the same databases with ``--record`` (43 minutes)
wrote the partition's row of ``runs/signoff.csv``; its only other failure
was the pending row for the record itself, which is removed. With it, every
failed partition item is on the pending list.

Main figures: 34,683 cells, 62.8% of the core, 208,216 um of wire,
43.3 mW, setup -97.1 ps at SS (TT +117.5 ps, FF +177.9 ps), hold -0.97 ps
at FF, clock latency 291.5 ps at SS, skew 62.8 ps.

Diagnosis, from the reports and the database:

- Routing and LVS: the 44 markers of the bounded route, at the east pin
  edge (``runs/partition_route.rst``).
- Electrical slew: 159 of the 184 pins are scan-enable pins. Seven BUFx24
  buffers that ``repair_design`` put on ``scan_en`` drive 103 to 128 SE
  pins each. Scan enable is held by case analysis in both modes, but its
  slew is still judged.
- Clock slew: the worst pin's net, ``clknet_3_6_0_u_bank2.select_clk``,
  is a BUFx12 with 18 sinks; the other 52 pins' nets were not traced. The
  flow repairs no clock slew after routing.
- Setup: the shared FP32 adder, as at every stage before.

tau_top
=======

``signoff run signoff/tau_top.toml -j 8 --out build/signoff/tau_top`` on
the top's ``final.odb`` (detailed route bounded at two iterations) and
the GDS that ``flow/top/gds.py`` made from it with the partition's GDS,
1 h 35 min::

    SIGNOFF FAIL tau_top (not signed off): 19 passed; failed: structure,
    crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels,
    record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, placement, grid, design, equiv, parasitics, corners,
macros, bench, power (74.7 mW), coverage (lines 99.9%, branches 99.4%),
exceptions, constrained, sdc, gatesim, rtl, mutants (100%, control 100%)
and goals (the die outline, 260.172 x 216.81 um). The failures and what
was found behind them:

- structure and crossings: the configuration listed no AHB port that the
  slave ignores or ties, and no crossing. Commit 1eb102b lists them with
  their reasons; ``signoff run --only structure,crossings`` then passed
  (structure 7 of 7, crossings 6 of 6).
- drc and lvs, ``gds/cells``: "6 cells differ between the GDS and the
  database: u_part1 (bank_partition) is not at its place in the GDS ...".
  KLayout's DEF reader placed the three mirrored or turned partitions by
  their DEF corner without the shift by the partition's size, 94 um off,
  over the spine's cells; most of the 2,035,717 markers beyond the stock
  blocks' were FEOL rules there. ``flow/top/gds.py`` places them again from
  the DEF (commit edf8a4c). On that GDS, ``signoff run --only lvs,drc``
  traced the connections: "fail shorts: 477 shorts: ft_out[233] to
  u_combiner_prefix.fold_sum[166], VDD to VSS to _00124_ to _00126_, ...",
  the unfinished route's shorts.
- routing: 10,297 markers in 34 rule items, and shorts: the route bounded
  at two iterations (``runs/top_route.rst``).
- ir: "drop/VDD: 3.383 % (at most 2), 23.7 mV at
  u_return_queue.g_macro[3].u_queue.u_macro (136.75, 150.624)", VSS
  3.546%. Not diagnosed in this pass.
- electrical: "slew/func/SS: 13542 pins over; worst e0_tag[1]$_DFF_P_/SE
  773.1 ns". The database showed ``scan_en`` driving all 12,134 SE pins
  from the port: the top's placement repaired with scan enable held by
  case analysis. Commit 15fb522 repairs it with scan enable free; the
  placed top then drives scan_en's pins through a buffer tree (26 pins on
  the port's net). Also 14 pins over the capacitance limit, and
  "port_buffers: 47 ports meet logic with no buffer or pad between": the
  top's flow buffers no port.
- slack: setup -411.1 ps at SS (1,129 endpoints, TNS -73.4 ns), hold
  -103.4 ps at FF (758 endpoints), pulse width -176.7 ps on 17 clock pins
  of one return-queue entry, removal -74.7 ps at the core reset
  synchronizer in shift mode, and two output items at ``scan_out``.
- clocks: port skew 124.8 ps at SS (at most 45.5 ps) on 256 port
  registers, and clock slew 581.3 ps at TT on 274 pins.
- levels: "no run of its own has judged this GDS" at the time; the
  partition's own run is OPEN, which leaves the top open.
- record: no ``runs/signoff.csv`` row, the run was made without
  ``--record``.

Main figures: 62,091 of the top's own cells, 79.6% of its rows, 1,053,842
um of wire, clock latency 599.5 ps, clock skew 321.4 ps.

Second whole run
----------------

``signoff run signoff/tau_top.toml --record -j 8`` on the same routed
database, with the mended GDS and the configuration of commit 1eb102b
(1 h 7 min)::

    SIGNOFF FAIL tau_top (not signed off): 21 passed; failed: routing, ir,
    drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

structure and crossings pass, and the run wrote the top's 39 figures to
``runs/signoff.csv``. What changed against the first run:

- drc: "the deck ran on 119 of the die's 594 windows"; 1,866 markers
  beyond the stock blocks' remain, in 18 metal rules such as "M4.S.2: 404
  of 'Min. horizontal spacing between M4 : 40nm' at (94.26, 214.91)", in
  the northern band and the spine: the unfinished route. The FEOL markers
  are gone with the partitions in their places.
- lvs: "477 shorts: ft_out[233] to u_combiner_prefix.fold_sum[166], VDD to
  VSS to _00124_ to _00126_, ...".
- ir: "drop/VDD: 8.6187 % (at most 2), 60.3 mV at u_part2 (215.4,
  57.652)", VSS 7.19% at ``u_part1``. With the partitions in their
  places, each copy draws its own run's 43.3 mW (248 mW in all, against
  74.7 mW of the top's own), and the drop now peaks inside the partitions'
  outlines. Not diagnosed in this pass.
- levels: "build/signoff/bank_partition/report.json says FAIL": the
  partition's recorded run, whose only own failure was the stale pending
  row for its record, since removed.

Slack, clocks, electrical and routing are the first run's, as the
database is the same.

Flat timing
===========

``make check-flat-timing`` (``tests/flat_timing/flat_timing.tcl`` in sta,
one session a mode and corner) on the two runs' exported netlists and
parasitics, the partition's read for each of the four copies (7 min 29 s)::

    FLAT TIMING FAIL func ss: setup WNS -411.1 ps TNS -150822.6 ps, hold WNS -99.9 ps TNS -6471.3 ps
    FLAT TIMING FAIL func tt: setup WNS -141.1 ps TNS -841.3 ps, hold WNS -94.1 ps TNS -11865.5 ps
    FLAT TIMING FAIL func ff: setup WNS -2.3 ps TNS -2.3 ps, hold WNS -103.4 ps TNS -18933.5 ps
    FLAT TIMING FAIL shift ss: setup WNS 470.7 ps TNS 0.0 ps, hold WNS -81.6 ps TNS -288.3 ps
    FLAT TIMING FAIL shift tt: setup WNS 594.3 ps TNS 0.0 ps, hold WNS -63.5 ps TNS -377.2 ps
    FLAT TIMING FAIL shift ff: setup WNS 662.5 ps TNS 0.0 ps, hold WNS -59.7 ps TNS -457.1 ps

The worst setup and FF hold figures equal the top's own run; the flat TNS
at SS adds the partitions' own misses (four copies of -21.6 ns).
``make check-flat-timing-fails`` (600 ps of setup uncertainty) printed
"FLAT TIMING CHECK FAILS ON A BAD INPUT, AS IT SHOULD", but as the design
itself fails, that test shows only that the check reports a failure; the
check has not yet been seen to pass.

The project's own checks on the final databases
===============================================

- ``make check-four-state``: "FOUR-STATE PASS: 0 unknown control outputs
  in 811 core and 295 fabric cycles".
- ``make check-scan-bank_partition`` and ``check-scan-tau_top`` on
  ``final.odb``: "SCAN SHIFT PASS bank_partition: 4 chains, 2752 flops,
  longest 688"; "SCAN SHIFT PASS tau_top: 30 chains, 22979 flops, longest
  917, 6481 bits compared".
- ``make check-vt-bank_partition`` and ``check-vt-tau_top``: SLVT 22.2% of
  34,683 partition cells, and 16.7% of 200,823 cells at the top with the
  four partitions counted in.
- ``make check-floorplan`` on the partition's ``final.odb``: it stopped on
  the first routed database it read ("Invalid method" on a wire's shapes),
  and was mended to walk wires path by path (commit 105c4c4); its bad input now also carries
  an M6 wire, which it rejects. On the routed partition it fails:
  "utilization 62.8% is off the target" (53%, at most 60%). Pins, halos,
  orientation, chains and layers pass ("1 floorplan or scan target misses").

Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` in a fresh clone of commit 5a7b66a with an empty
``build/``: both levels from the RTL to GDS and views, each level's
``signoff run --record``, then the project's own checks. The partition's
synthesis and stages to global route took 17 minutes; its detailed route
(20 iterations) took 1 h 42 min (4 h 44 min of CPU, 11.3 GB at its peak)
and ended on 223 markers.

bank_partition
--------------

``signoff run signoff/bank_partition.toml --record -j 8``, beside the
top's clock tree and routing (the clone has no specification lock beside
it, so ``lock`` had nothing to compare)::

    SIGNOFF FAIL bank_partition (not signed off): 20 passed; failed: drc;
    open: routing, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, goals, faults, record

The one check that fails outright is new: "rule/M4.S.2: 4 of 'Min.
horizontal spacing between M4 : 40nm' at (85.81, 75.37) in
bank_partition, ... (88.44, 65.15)", at the east pin edge like the router's
markers; it is now on the pending list. The open items, each with its
figure on the pending list:

- routing: 223 router markers, 216 of them at x = 84.0 to 88.6 um, the
  east pin edge (``runs/partition_route.rst``); 29 of them shorts.
- lvs: "20 shorts: VDD to _02271_ to _08331_ to _15718_, cmd_compare[95]
  to net8004, ...".
- slack: setup "-0.097279 ns, gen_pair[0].gen_shared.odd_selected ... to
  u_bank0.other_word[24]; 377 of 5841 endpoints miss, by 19.83 ns in
  all"; hold "-0.000718 ns, u_bank2.result_other[24]$_DFF_P_/QN to
  u_bank2.hold_data[63]$_DFF_P_/SI; 1 of 5841 endpoints miss", in both
  modes.
- clocks: "slew/func/TT: 150.19 ps (at most 60),
  u_bank2.select_row[1]$_DFF_P_/CLK; 47 of 2752 pins over".
- electrical: "slew/func/SS: 138 pins over; worst
  u_bank2.result_other[30]$_DFF_P_/SE 0.6404 ns (at most 0.32)"; 122 of
  the 138 are scan-enable pins (``timing/func/SS/max_slew.rpt``).

Main figures: 34,758 cells, 62.9% of the core, 208,923 um of wire, 43.3 mW,
IR drop 0.77%, setup -97.3 ps at SS (TT +112.1 ps, FF +172.7 ps), hold
-0.72 ps at FF, clock latency 296.3 ps at SS, skew 62.9 ps.

The same commit's flow was run once before in a clean clone (THREADS=10):
its partition's route also ended on 223 markers, and its sign-off run gave
the same figures. The 44 markers of the earlier pass came from an earlier
commit's global-route database, not from the thread count.

tau_top
-------

``signoff run signoff/tau_top.toml --record -j 14`` on the clean build's
routed top (``runs/top_route.rst``, detailed route bounded at two
iterations), 19 minutes::

    SIGNOFF FAIL tau_top (not signed off): 20 passed; failed: slack; open:
    routing, ir, drc, lvs, clocks, electrical, levels; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

slack fails only on its stale row: "pending/output_hold/*/FF: nothing
fails under the pending row tau_top:slack:output_hold/*/FF: remove the
row"; the row is removed. Every other failed item is on the pending list
with this run's figure:

- routing: 9,873 router markers in 36 rule items, 1,511 of them shorts;
  lvs "505 shorts: VDD to VSS to _00004_ to _00101_, ...".
- drc: 1,766 markers beyond the stock blocks' in 18 rules, such as
  "M6.W.2: 434 of 'Max. vertical width of M6 : 640nm' at (98.70, 197.10)"
  and "M4.S.2: 338 of ... at (102.04, 206.36)", most in the northern band.
- ir: "drop/VDD: 8.6221 % (at most 2), 60.4 mV at u_part2 (215.4,
  57.652)", VSS 7.1956% at ``u_part1``, as in the earlier pass.
- slack: setup "-0.69328 ns, u_return_queue.g_macro[0].u_queue.rd_addr[0]
  ... to u_return_queue.fetch_info[5]; 1030 of 26835 endpoints miss, by
  72.49 ns in all"; hold -175.5 ps at SS (829 endpoints) and -171.6 ps at
  FF (1,357); pulse width -63.0 ps on 14 clock pins; removal -40.1 ps in
  shift mode; output setup -130.7 ps to ``scan_out[0]``.
- clocks: port skew "0.19143 ns (at most 0.04545), e0_compare[67]$_DFF_P_/CLK
  at 0.7865, mean 0.595; 1687 of 2635 port registers over"; clock slew
  468.6 ps on 230 pins.
- electrical: 1,552 pins over the slew limit at SS (440 of them cell
  outputs, 425 in the return queue; worst the reset synchronizer's SETN at
  2.802 ns), 11 over the capacitance limit, and "port_buffers: 9 ports
  meet logic with no buffer or pad between: scan_in[3], scan_out[14], ..."
  (47 before commit 5a7b66a buffered the ports).
- levels: the partition's own run says FAIL.

Main figures: 61,986 of the top's own cells (201,018 with the partitions),
79.9% of its rows, 1,056,209 um of wire, 247.8 mW, clock latency 595.0 ps,
clock skew 370.8 ps.

The project's own checks
------------------------

``make signoff`` went on to the checks on the final databases (the whole
command took 3 h 48 min and ended with make's error status, as levels
fail):

- ``check-four-state``: "FOUR-STATE PASS: 0 unknown control outputs in 811
  core and 295 fabric cycles".
- ``check-floorplan`` on the partition: "utilization 62.9% is off the
  target", "1 floorplan or scan target misses".
- ``check-flat-timing``::

    FLAT TIMING FAIL func ss: setup WNS -693.3 ps TNS -151150.2 ps, hold WNS -170.3 ps TNS -34115.1 ps
    FLAT TIMING FAIL func tt: setup WNS -362.2 ps TNS -6225.4 ps, hold WNS -172.0 ps TNS -54132.7 ps
    FLAT TIMING FAIL func ff: setup WNS -174.6 ps TNS -1350.7 ps, hold WNS -171.5 ps TNS -71880.5 ps
    FLAT TIMING FAIL shift ss: setup WNS 465.7 ps TNS 0.0 ps, hold WNS -52.8 ps TNS -258.4 ps
    FLAT TIMING FAIL shift tt: setup WNS 590.8 ps TNS 0.0 ps, hold WNS -68.9 ps TNS -590.3 ps
    FLAT TIMING FAIL shift ff: setup WNS 659.2 ps TNS 0.0 ps, hold WNS -79.4 ps TNS -1281.5 ps

- ``check-scan-bank_partition`` and ``check-scan-tau_top``: "SCAN SHIFT PASS
  bank_partition: 4 chains, 2752 flops, longest 688, 260 bits compared";
  "SCAN SHIFT PASS tau_top: 30 chains, 22979 flops, longest 917, 6481 bits
  compared".
- ``check-vt-*``: "SLVT 22.3% of 34758 cells" in the partition, "SLVT
  16.8% of 201018 cells" at the top with the partitions counted in.

With the pending list of this pass (the stale top row removed, the
partition's M4.S.2 item added, figures updated), the same databases were
judged again in part: ``signoff run signoff/bank_partition.toml --only
drc`` leaves drc open, and ``signoff run signoff/tau_top.toml --only
slack,clocks,electrical`` leaves those three open ("SIGNOFF PARTIAL" both,
as ``--only`` leaves checks out). No whole run was made with this list.

Partition after the closure work
================================

The partition's flow of commit de7cb6f (pins on three M4 tracks on the east
edge and four M5 tracks on the north edge, a clock tree with a branch per
bank pair, budgets from the top's launch clocks, the scan-enable tree and
chain end registers, the corrected timing model) was run from its scan
stitching to GDS and views with ``make partition-final THREADS=6``, on a copy
of the clean build's synthesis and global placement (not a clean checkout),
and judged with ``signoff run signoff/bank_partition.toml -j 6`` (not
``--record``). An earlier run of the same flow without the supply connection
of the scan-enable buffers (commit de7cb6f adds it) stopped the ir item
("the current of scan_enable_buffer_0_40 ... cannot be counted, since their
supply pins are on no supply net") and failed grid on 328 pins; CI's own
supply check failed on the same database.

The detailed route, bounded at 20 iterations as before, went 9,082, 1,725,
1,596, 67, 6, 6, 0 markers and stopped at the seventh iteration; the clean
build's route ended on 223 after all 21.

::

    SIGNOFF FAIL bank_partition (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.076416 ns (at least 0), u_bank3.fadd_old_word[12]$_DFF_P_/QN to u_bank2.other_word[18]$_DFF_P_/D; 361 of 5845 endpoints miss, by 9.407 ns in all
    fail hold/shift/FF: -0.043169 ns (at least 0), rst_core_n to u_bank3.select_valid$_SDFF_PN0_/D; 102 of 5845 endpoints miss, by 1.089 ns in all
    PASS  ir           2 of 2 items passed, 995 s

Routing, drc, lvs, clocks and electrical failed only on the pending rows that
no longer have a miss under them ("nothing fails under the pending row ...:
remove the row"), and record because the run was not recorded and its
figures differ from the recorded ones. The rows are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Clean build of 5a7b66a
     - de7cb6f's flow
   * - Router markers, shorts
     - 223, 29
     - 0, 0
   * - DRC (judged rules), LVS shorts
     - 4 (M4.S.2), 20
     - 0, 0
   * - Setup, SS
     - -97.3 ps, 377 endpoints
     - -76.4 ps, 361 endpoints (TNS -9.4 ns)
   * - Hold
     - -0.72 ps at FF, 1 endpoint
     - met in the functional mode; shift mode -43.2 ps at FF (102
       endpoints), -37.6 ps at TT, -27.1 ps at SS
   * - Clock slew at TT, slew pins
     - 150.2 ps on 47 pins, 138 slew pins
     - within limits
   * - Utilization routed (``make check-floorplan``), placed cells
     - 62.9%, 34,758
     - 60.6% (at most 60%), 31,939
   * - Power, IR drop
     - 43.3 mW, 0.77%
     - 42.5 mW, 0.78%

The shift-mode hold misses are new: the flow repairs hold in the functional
mode, and the minimum input delays that now follow the top's launch clocks
are smaller in the shift mode. The top's sign-off at this flow was not
finished at the time of this record.

Top after the closure work (first items)
========================================

``make signoff THREADS=8`` on the branch of commit f3ceb3c plus the top's M5
pin windows (the flow of de7cb6f without its scan-enable supply fix), on a
copy of the clean build's synthesis (not a clean checkout), took the top
through the clock structure, the 5.4 um mesh and the partition's closure flow
to a detailed route bounded at two iterations (37,389 then 10,012 markers)
and into its sign-off run. The items below were read while that run was
still in its drc check. The run went on to its end afterwards; its verdicts
follow the first items.

::

    fail setup/func/SS: -0.22898 ns (at least 0), u_return_queue.g_macro[0].u_queue.rd_addr[2]$_SDFF_PN0_/QN to u_return_queue.fetch_info[16]$_DFF_P_/D; 1345 of 27904 endpoints miss
    fail hold/func/FF: -0.031272 ns (at least 0), u_return_assembler.collect[0][104]$_DFF_P_/QN to u_return_queue.g_macro[1].u_queue.u_macro/wdata_in[40]; 116 of 27903 endpoints miss
    fail pending/port_skew/func/*/core_clk: nothing fails under the pending row tau_top:clocks:port_skew/func/*/core_clk: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row tau_top:clocks:slew/*/TT: remove the row
    fail inside: 2 macros are not placed inside the die: u_part2 at (169.41, 10.8), u_part3 at (169.41, 112.35)
    fail shorts: 440 shorts: VDD to VSS to _00063_ to _00088_, ...

Against the clean build: setup -229.0 ps (was -693.3 ps), hold -31.3 ps at FF
(was -171.6 ps), port skew and clock slew at TT within their limits (were
191.4 ps and 468.6 ps), 440 LVS short groups (505). The two pending clock rows
are removed. New misses: the eastern partitions stand 12 nm past the die's
east edge (the floorplan's shift that puts their pins on track now goes east),
and grid and ir fail on 1,684 supply pins of scan-enable buffers, the fault
that commit de7cb6f fixes. Electrical still fails (281 slew pins in shift
mode at TT, worst the reset synchronizer's SETN at 3.1 ns from one tie cell).

The finished run (its report.json, read in the next session) ended SIGNOFF
FAIL. Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, power (241.2 mW at TT on the workload, 204.0
mW of it the partitions' and queue macros'), corners, parasitics, sdc,
constrained, exceptions and goals. N/A: antenna ("the kit has no antenna
rules"), frozen, rebuilt, faults and record. Failed or open:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Figure and place
   * - slack
     - setup -229.0 ps at SS (1,345 endpoints), -53.0 ps at TT (5), +23.3 ps
       at FF; hold -35.6 ps at SS (53 endpoints, ``ft_in[251]`` to
       ``u_feedthrough.stage1[251]``), -27.3 ps at TT, -31.3 ps at FF (116);
       output setup -110.8 ps at SS (13 endpoints, ``ft_out[130]`` from its
       register); pulse width and removal pass, so their pending rows are
       stale
   * - electrical
     - 910 pins over the slew limit at SS (281 at TT, 266 at FF), worst the
       reset synchronizer's SETN at 3.08 ns; 15 pins over the capacitance
       limit at SS, worst 106.9 fF; port buffers pass, so that row is stale
   * - clocks
     - only the two stale pending rows (port skew 34.8 ps against 45.5 ps, and
       clock slew 51.7 ps at TT against 60 ps, pass)
   * - routing
     - 9,466 markers, 1,494 shorts, 0 opens; most markers are end-of-line
       and spacing rules on M2 to M4 in the spine (x 100 to 160 um), the
       densest around the channel between the partitions and in the northern
       band
   * - drc
     - 1,148 markers beyond the stock blocks'
   * - lvs
     - 440 shorted net groups, 0 opens
   * - macros
     - u_part2 and u_part3 12 nm past the die's east edge
   * - grid, ir
     - the 1,684 unconnected supply pins of scan-enable buffers (ir: "cannot
       be counted, since their supply pins are on no supply net")
   * - levels
     - the partition's own run is not a pass

Partition sign-off with the shift mode's minima
===============================================

The shift mode's SDC now takes the functional mode's minimum input delay for
each port group (commit 7cb7f2e; ``rst_core_n`` +25 ps and ``scan_in`` +15 ps
where it had -40 ps), since the top launches those ports from the same
registers on the same tree in both modes. The partition's databases are those
of the run above: every input of its flow is unchanged on main (its content
stamps match), so the stages were not rerun. ``signoff run
signoff/bank_partition.toml --record -j 4`` in a clean checkout of commit
fbaf251, with the specification lock beside it, ended:

::

    FAIL  slack        ... setup/func/SS: -0.076416 ns (at least 0), u_bank3.fadd_old_word[12]$_DFF_P_/QN to u_bank2.other_word[18]$_DFF_P_/D; 361 of 5845 endpoints miss, by 9.407 ns in all [open: ...]
    SIGNOFF OPEN bank_partition (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run above (de7cb6f's flow)
     - This run
   * - hold, shift mode, FF
     - -43.2 ps (102 endpoints)
     - +0.23 ps (``cmd_compare[25]``, as in the functional mode)
   * - hold, shift mode, SS and TT
     - -27.1 and -37.6 ps
     - +20.8 and +12.3 ps
   * - setup, SS
     - -76.4 ps
     - -76.4 ps (361 endpoints, TNS -9.4 ns)
   * - verdict
     - FAIL (stale rows, slack, record)
     - OPEN: slack only

The project's checks on the same final database: ``make check-scan-bank_partition``
passes (4 chains, 2,756 flops, longest 689), ``make check-vt-bank_partition``
passes (SLVT 22.7% of 31,939 cells), and ``make check-floorplan`` fails: it reads 60.6%
utilization, over the 60% that it allows.

Second top run on the closure flow
==================================

The top's flow of commit 11a7861 (the first top run's flow, plus: the eastern
partitions moved back inside the die by one M5 pitch, one tie cell a load,
the antenna check in a stage of its own, the route stage writing
``9_route.odb`` and up to 16 detailed-route iterations) was run stage by
stage in a checkout of main, ``make top-place THREADS=6``, ``make top-cts
THREADS=6`` and ``make top-final-db THREADS=12``, on the partition's
databases of the runs above and a copy of the clean build's top synthesis
(both unchanged on main: their content stamps match). The floorplan logged
``u_part2 moved west by 1 M5 pitches to 169.362 um, inside the die``; the
placement inserted 259 TIEHI and 31 TIELO cells (``RSZ-0042``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - First top run on the closure flow
     - This run
   * - clock tree: registers after the root at SS
     - 318.6 to 350.8 ps
     - 344.2 to 380.0 ps (mean 359.2), 3,014 hold buffers
   * - global route: overflow, setup at SS
     - 111 tracks, -193.3 ps
     - 90 tracks (77 of them M6), -129.8 ps
   * - detailed route
     - 2 iterations: 37,389, 10,012 markers
     - 16 iterations in 66 min at 12 threads (peak 33.6 GB): 38,346,
       9,657, 8,288, 580, 54, 41, 41, 21, 21, 19, 19, then 18 five times
   * - routed, extracted (route stage's report)
     - \-
     - setup -153.0 ps at SS, +77.3 ps at FF; hold -53.3 ps at SS,
       -39.2 ps at FF

The post-route ECO was then run on ``9_route.odb`` (``make top-final-db
TOP_ECO=1``). Its repair found 693 slew and 1 capacitance violations and
resized 376 cells and inserted 290 buffers in 454 nets, took six clock
buffers one size up, took setup from -153.0 ps to -76.3 ps by its own
estimate (new nets timed by wire load, ``EST-0027``) with 918 cells resized
and 13 cloned, and inserted 1,003 hold buffers to +2.0 ps. Legalization
failed twice before it passed: one hold buffer beside a feedthrough input's
pin over a partition found no site in reach (``DPL-0036``), and four clock
buffers one size up overlapped their locked neighbours (``DPL-0033``); the
ECO now legalizes with a reach across a partition and lets a resized fixed
cell move. Its detailed route then stopped six minutes in::

    [ERROR DRT-1231] Pin u_return_queue.g_info\[57\].stored_entry\[10\]$_DFF_P_/SE does not have access point

The retry that takes such a net's wires off found no pin, since the error's
message is only its code; it now reads the router's log. The final database
of this run is therefore the routed one (``TOP_ECO = 0``, now the default):
``make -j 3 top-final THREADS=4`` wrote the GDS, the antenna report (``0
antenna violations on the routed top``) and the views, and
``signoff run signoff/tau_top.toml --record -j 14`` took 29 minutes::

    SIGNOFF OPEN tau_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - First top run on the closure flow
     - This run
   * - slack, setup
     - -229.0 ps at SS, -53.0 ps at TT
     - -153.0 ps at SS (1,495 endpoints, TNS -68.1 ns), +26.2 ps at TT,
       +91.1 ps at FF
   * - slack, hold
     - -35.6 ps at SS, -31.3 ps at FF
     - -38.5 ps at SS (45 endpoints, feedthrough inputs), -31.2 ps at FF
       (124 endpoints, return assembler to the queue macros)
   * - slack, output setup
     - -110.8 ps (13 endpoints)
     - -120.2 ps (8 endpoints, ``ft_out[85]``)
   * - routing
     - 9,466 markers, 1,494 shorts
     - 18 markers, 3 shorts (u_part2's north-edge pins on M5; M6 beside
       VDD at x 87.97 um, y 192 to 203 um)
   * - lvs
     - 440 short groups
     - 1 (VDD to VSS to ``cmd_operand[70]`` to ``net10616``)
   * - drc
     - 1,148 beyond the stock blocks'
     - 240: M6.W.2 (186) and V7.M7.EN.1 (53) at the supply via stacks in
       the northern band, as before, and one M5.AUX.3
   * - macros, grid
     - fail (east edge, scan-enable supply pins)
     - pass
   * - ir
     - error (unconnected supply pins)
     - 3.12% VDD, 3.52% VSS (``tool:`` row)
   * - electrical
     - 910 slew pins at SS, 15 capacitance
     - 938 slew pins at SS (worst scan-in and clock-gate SE pins, 0.80
       ns; the reset synchronizer's SETN is gone), 13 capacitance
   * - clocks
     - pass but for stale rows
     - pass: port skew 36.0 ps at SS (at most 45.5), clock slew 51.2 ps at
       TT (at most 60)
   * - power
     - 241.2 mW
     - 241.3 mW at TT on the workload

The project's checks on the same final databases, in the same checkout:
``make check-four-state`` passes, ``make check-vt-tau_top`` passes (SLVT
17.1% of 186,800 cells), and ``make check-scan-tau_top`` first failed
because Icarus did not know the ICGx2 to ICGx5 cells of the top's netlist
(1,228 of them, none ICGx1 any more); with the clock gate's model given
for every drive strength it passes (30 chains, 23,025 flops, longest 918).
``make check-flat-timing`` fails in every mode and corner::

    FLAT TIMING FAIL func ss: setup WNS -153.0 ps TNS -101364.4 ps, hold WNS -44.1 ps TNS -793.5 ps
    FLAT TIMING FAIL func ff: setup WNS 82.0 ps TNS 0.0 ps, hold WNS -35.0 ps TNS -1442.0 ps
    FLAT TIMING FAIL shift ff: setup WNS 660.3 ps TNS 0.0 ps, hold WNS -31.3 ps TNS -347.2 ps

and its model comparison gives the partition's model optimistic by at most
25.1 ps of setup (FF, ``u_part3/rsp_data[8]``) and 57.1 ps of hold (SS,
``u_part1/rsp_data[122]``), with no pin that misses flat timing and passes
the model. The routed picture ``runs/tau_top_route.png`` and the pin order
page come from this run's databases.

``make check-top-ir`` on the same databases (each partition's current drawn
along its supply straps in 5.4 um pieces) reads::

    top static drop, partition current along its straps (5.4 um): VDD 1.55%, VSS 1.82%
    TOP IR PASS: within 2.0%

and ``make check-budgets`` on both levels' sign-off exports::

    func mode (constraints/bank_partition_func.sdc):
    BUDGET LOOSER input max: 45 ports, worst u_part0/scan_in[0], SDC 500.0 ps, top 668.2 ps
    BUDGET LOOSER output max: 50 ports, worst u_part3/rsp_data[250], SDC 500.0 ps, top 661.1 ps
    BUDGETS FAIL: 2 kinds of budget looser than the top gives
    shift mode (constraints/bank_partition_shift.sdc):
    BUDGETS PASS: 1726 port budgets, none looser than the top's

Against the clean build (843.2 ps in, 710.3 ps out) the top's maxima came
down, and the minima, which the partition's hold rests on, hold in both modes.

The ECO again, with the retry reading the router's log
------------------------------------------------------

With the pins of a ``DRT-1231`` stop now read from the router's log, ``make
top-final-db TOP_ECO=1 THREADS=12`` was run again on the same routed
database, in a copy of this run's build. Its repair and legalization repeated
the figures above (1,923 cells new, resized or moved; 3,598 nets to route
again, 2,292 wires taken off). The detailed route stopped on the same pin,
took that net's wires off and started again::

    [ERROR DRT-1231] Pin u_return_queue.g_info\[57\].stored_entry\[10\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0114] router stopped on 1 pins without access point: 1 more wires taken off

Its second start passed that pin, but the route did not converge: 59,039
markers after its first iteration, 18,456 after its second and 62,838 after
its third, about 16 minutes each (the route stage had gone 38,346, 9,657,
8,288, 580). It was stopped there, and no ECO database was written or judged.
The ECO leaves the wires of the unchanged nets in place and adds 1,293
buffers and 1,923 new, resized or moved cells among them in a routed spine;
which of these the router could not settle was not traced. The ECO stays off
by default.


Sign-off from a clean checkout of 9865eb6
=========================================

``make signoff THREADS=8`` in a fresh clone of commit 9865eb6 with an empty
``build/``, beside the specification lock: both levels from the RTL to GDS
and views, each level's ``signoff run --record``, then the project's own
checks. It took 2 h 53 min of wall time. The verdicts::

    SIGNOFF OPEN bank_partition (not signed off): 27 passed; open: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tau_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

Every item that fails is on the pending list. The partition's figures are
close to the stage-by-stage run before it: setup -78.2 ps at SS (there -76.4
ps), hold +1.2 ps, 42.45 mW, die 8,504.6 um2. The top's open items, as the command gives them:

- slack: setup at SS "-0.26345 ns, u_return_assembler.g_stage[4].stage_head[2]
  ... to ret_data[170]; 1599 of 27934 endpoints miss, by 56.69 ns in all";
  at TT -76.8 ps on 3 endpoints (``cmd_compare[215]`` to ``u_part3``), FF
  setup +35.4 ps; output setup -135.6 ps (``ft_out[37]``, 7 endpoints); hold
  -18.0 ps at SS (``scan_in[3]`` into the return queue, 6 endpoints) and
  -20.6 ps at FF (``collect[1][88]`` to a queue macro's ``wdata_in``, 33).
- electrical: 930 slew pins over 0.32 ns at SS (worst 0.806 ns), 11 to 12
  capacitance pins.
- routing: 21 router markers (9 M5 shorts and 4 M5 spacing at ``u_part2``'s
  north pins beside the channel's M5 VSS straps, 7 M6 spacing beside VDD at
  x 87.97 um, 1 M5 end-of-line); lvs: 1 shorted group, VDD to VSS to
  ``cmd_operand[239]`` to ``net10552``.
- drc: 220 markers beyond the stock blocks' (M6.W.2 164, V7.M7.EN.1 51,
  M5.AUX.3 5).
- ir: 3.12% (VDD) and 3.52% (VSS), the ``tool:`` row.
- levels: the partition's own run is open.

Other figures: power 241.3 mW, clock slew 52.7 ps, port skew 40.7 ps,
utilization 79.5%, 59,298 own cells. The project's own checks on its
databases::

    FOUR-STATE PASS: 0 unknown control outputs in 811 core and 295 fabric cycles (12 returns, 16 tile responses)
    [WARNING FLW-0050] utilization 60.6% is off the target
    FLAT TIMING FAIL func ss: setup WNS -263.4 ps TNS -97275.5 ps, hold WNS -25.2 ps TNS -116.8 ps
    FLAT TIMING FAIL func tt: setup WNS -75.0 ps TNS -140.5 ps, hold WNS -21.9 ps TNS -97.0 ps
    FLAT TIMING FAIL func ff: setup WNS 36.9 ps TNS 0.0 ps, hold WNS -20.6 ps TNS -265.9 ps
    FLAT TIMING FAIL shift ss: setup WNS 464.0 ps TNS 0.0 ps, hold WNS -8.3 ps TNS -28.7 ps
    FLAT TIMING FAIL shift tt: setup WNS 592.3 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -11.4 ps
    FLAT TIMING FAIL shift ff: setup WNS 663.6 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -34.4 ps
    SCAN SHIFT PASS bank_partition: 4 chains, 2756 flops, longest 689, 260 bits compared
    SCAN SHIFT PASS tau_top: 30 chains, 23025 flops, longest 918, 6465 bits compared
    VT SHARE PASS bank_partition: SLVT 22.7% of 31934 cells ... limit 25%
    VT SHARE PASS tau_top: SLVT 17.3% of 187034 cells ... limit 25%

The partition model's largest differences from flat timing in this run are
24.6 ps of setup at FF (``u_part3/rsp_data[6]``) and 56.2 ps of hold at SS
(``u_part2/rsp_data[86]``), both optimistic; no pin misses flat timing while
passing the model. The top's
setup at SS (-263.5 ps) is worse than the stage-by-stage run of the same
flow (-153.0 ps, above): the clean build's placement and route differ. In
both the worst paths end on the return registers ``ret_data``.
