================================================
Partition: pin edge, clock tree and port budgets
================================================

Four changes to the partition's flow, judged at global route against the
clean build of commit 5a7b66a (run record "Sign-off: the first runs",
section "Sign-off from a clean checkout"). Each run below started
from a clean build folder or from the placed database of the run before it,
with THREADS=4. Setup is at SS with 5% OCV, hold at FF unless named, with the
flow's own estimates (placement or global-route parasitics, not extraction).

- Pin edge: east-edge pins on M4 at three tracks (0.144 um) in place of two.
  The 229 pins that no longer fit go onto the north edge on M5, from the
  north-east corner westward, clear of the M5 straps. They are first at three
  tracks, then at four.
- Clock tree: a root buffer at the clock pin, one branch buffer for each bank
  pair that shares an FP32 adder and one for the input register. The bank
  clock gates sit at the centre of their own registers, and the leaf trees
  are built below each gate and below each bank's ungated registers
  (``clock_tree_synthesis -clk_nets``). The register files are clocked from
  their pair's branch, ahead of the registers that write them. Balancing
  buffers go ahead of a pair's branch buffer, on the common path, and the
  input register is clocked ahead of the bank registers.
- Port budgets: minimum input delays from the routed top's measured launch
  clocks (specification, Timing budgets), checked by ``make check-budgets``.
  Scan chains pass through the input register's flops first, so that a chain
  crosses from that early group into the bank registers only once.
- Hold buffers: the kit's HB4xp67 as the port buffer of the broadcast's data
  inputs, and the HB1xp67 to HB4xp67 hold buffers freed for hold repair.

Runs
====

Run 1 (pin edge, first tree, all input minima at -40 ps, an input lead of
70 ps) was stopped twice. Its first tree balanced the groups by a target
that rose with every round of delay buffers (251 to 332 ps), and its second
left the ungated groups 110 ps before the gated ones. Both were script
faults, mended before run 3. Its placement is the one that run 3 used.

Run 2 moved each shared adder as a block to the centre of its banks'
operand and result registers after global placement and placed again
incrementally. Setup at placement fell from -39.1 ps to -757.5 ps: the
adder's cells were spread out (single-fanout nets of 7 to 12 fF, slews up to
142 ps). Moving the adder and only legalizing read -910.1 ps against
-138.2 ps unmoved on the same global placement. Placement guidance for the
adders is left out; see below.

Run 3 took run 1's placement through the mended tree with the input
minima of each port group and an input lead of 40 ps. Run 4 rebuilt from the
floorplan with four-track north pins, HB4xp67 input port buffers, an input
lead of 30 ps and a buffer of the branch's size for each register file. Run
5 placed run 4's scan-stitched database again with the port buffers set 4 to
8 um in from their pins, and balanced the groups with a tolerance of half a
delay buffer (10 ps) in place of 4 ps, which had let each buffer overshoot.

Run 6 placed again from global placement at a placement density of 0.60 in
place of 0.65, with the port buffers 3 to 9 um in. Its tree stage crashed in
``insert_buffer`` (signal 11 in ``odb::dbBlock::makeNewInstName``) while it
gave a scan input the hold buffer that repair had left out; those buffers are
now made by odb calls. Run 9 took run 6's placement through the mended tree.
The lower density cost setup (placed -45.8 ps against -28.0 ps, global route
-92.1 ps) and left the rows beside the pins as full (75.9% at x 86 to 88 um),
so 0.65 stays.

Run 7 gave each pair's adder select a group of its own (below), but its
pattern also took the banks' select-stage gates (``u_gate_select``) 30 ps
early (global route -84.8 ps). Run 8 is run 7 mended, on run 5's placement
(commit 3250bc3, which a build of that commit from global placement
reproduced to the picosecond). Run 10 set the port buffers 10 to 14 um in
from their pins, placing run 4's scan-stitched database again, and is the
flow as committed (commit d4f4a7b).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5a7b66a (reference)
     - Run 3
     - Run 4
     - Run 5
     - Run 8
     - Run 10 (as committed)
   * - placed: setup WNS, TNS
     - -38.4 ps, -1.9 ns
     - -39.1 ps, -5.1 ns
     - -28.0 ps, -1.3 ns
     - -28.0 ps, -1.3 ns
     - -28.0 ps, -1.3 ns (run 5's)
     - -28.0 ps, -1.3 ns
   * - tree: setup WNS before and after repair
     - -71.6, -66.1 ps
     - -70.4, -56.1 ps
     - -48.3, -33.4 ps
     - -48.6, -28.9 ps
     - -48.5, -28.8 ps
     - -48.5, -28.8 ps
   * - tree: hold WNS before repair
     - -42.2 ps
     - -24.8 ps
     - -20.2 ps
     - -23.0 ps
     - -11.3 ps
     - -11.1 ps
   * - hold buffers after the tree, at global route
     - 3,240, 249
     - 1,461, 164
     - 873, 332
     - 1,012, 279
     - 1,021, 273
     - 1,113, 146
   * - global route: setup WNS before and after repair
     - -165.2, -105.8 ps
     - -97.2, -82.1 ps
     - -94.2, -82.6 ps
     - -91.0, -89.1 ps
     - -87.8, -83.3 ps
     - -89.8, -88.2 ps
   * - global route: hold WNS after repair (FF)
     - -1.7 ps
     - -9.2 ps (44 endpoints, register-file write data of bank 3)
     - 0.0 ps (FF +9.3 ps, SS +20.6 ps)
     - 0.0 ps (FF +9.9 ps, SS +26.5 ps)
     - 0.0 ps (FF +9.8 ps, SS +25.8 ps)
     - 0.0 ps (FF +9.6 ps, SS +26.8 ps)
   * - global-route overflow
     - 3 cells over by one track at x 85.5 to 87.2 um
     - none
     - none
     - none
     - none
     - none
   * - utilization at global route
     - 63%
     - 61%
     - 60%
     - 60%
     - 60%
     - 60%
   * - rows at x 84 to 90 um (2 um strips)
     - 78.6%, 88.0%, 66.6%
     - 56.7%, 75.5%, 78.7%
     - 55.8%, 70.0%, 80.0%
     - 63.7%, 76.3%, 60.5%
     - 63.7%, 76.4%, 60.7%
     - 68.8%, 53.4%, 42.7%
   * - rows at y 88 to 92 um, x over 50 um (north pins)
     - 56.9%, 52.6% (no pins there)
     - 64.3%, 86.9%
     - 52.8%, 79.6%
     - 59.1%, 70.2%
     - 59.4%, 71.4%
     - 53.3%, 70.8%
   * - registers' mean clock arrival, SS
     - 268.9 ps
     - 253.1 ps
     - 240.4 ps
     - 228.7 ps
     - 229.6 ps
     - 231.7 ps
   * - clock slew, worst register or macro clock pin, SS
     - 169.3 ps, 34 pins over 70 ps (150.2 ps at TT once routed)
     - 125.3 ps (the register files' ``rclk``), 4 pins over 70 ps
     - 62.1 ps, none over 70 ps
     - 62.1 ps, none over 70 ps
     - 57.7 ps, none over 70 ps
     - 64.0 ps, none over 70 ps
   * - cells, SLVT share
     - 34,683, 22.2%
     - 32,265, 19.6%
     - 31,780, 23.2%
     - 31,865, 23.0%
     - 31,874, 22.6%
     - 31,834, 23.0%

Pin edge
========

Global routing overflowed nowhere in runs 3 to 10: the router wrote no
congestion report, which it writes only with overflow (the reference's
listed three cells over by one track at x 85.5 to 87.2 um). At placement the
rows at x 86 to 88 um fell from 72.7% (the reference's placement) to 53.2%
(run 1). The tree and repair then add their buffers beside the input
register, and at global route the rows beside the east pins stood at 60 to
80% in runs 3 to 9, against the reference's 67 to 88%. Cells at x 84 to
88 um in run 5::

    AO21x1 881, HB4xp67 763, SDFHx1 197, NAND2x1 93, BUFx2 65, INVx1 54

The AO21 cells are the first AND-OR stage of the four banks' lane selects,
which the placer keeps beside the input register that feeds them, as in the
reference (799 there). The HB4xp67 cells are the input port buffers and the
hold buffers of the input register. Setting the port buffers 4 to 8 um in
from the pins (run 5) only moved the fullest strip from x 88 to 90 um (80.0%
in run 4, 60.5% in run 5) to x 86 to 88 um (70.0%, 76.3%). At 10 to 14 um
(run 10) every 2 um strip of the east edge stays under 70% at global route
(63.5, 59.3, 68.8, 53.4 and 42.7% from x 80 to 90 um). The rows under the
north pins (y 90 to 92 um, x over 50 um) stand at 70.8%, just over: they hold
the response registers (41.6 um2 of flops in 82 um2 of rows in run 4) and
their logic, not the port buffers. Setup at global route read 4.9 ps worse
than run 8's on the same stages, about what a change of placement moves it
here (runs 4 and 5, which differ in placement and balancing, are 6.5 ps
apart).

The 229 north pins span x 42.3 to 89.7 um. Whether the top's global route
reaches them from the channel between the partition rows was not run: the
top reads the partition's views, which this work did not write.

Clock tree
==========

The tree stage's lines in run 8, at SS with placement parasitics::

    [INFO FLW-0067] bank groups' target 245.8 ps, input register's 215.8 ps
    [INFO FLW-0064] balancing round 1: 17 delay buffers
    ...
    [INFO FLW-0064] balancing round 6: 0 delay buffers
    [INFO FLW-0065] clkbuf_ungated_select0 211.8 ps
    [INFO FLW-0065] u_gate_input.u_icg 215.4 ps
    [INFO FLW-0066] registers' mean SS arrival by group: 210.7 to 245.7 ps

The groups of pair 0 end within 13.3 ps of each other and those of pair 1
within 13.0 ps; each adder select stands 32 to 34 ps before the latest
group of its pair, and the input register's two groups at 210.7 and
215.4 ps. The worst clock pin's slew at SS on global-route parasitics is
57.7 ps (a leaf of bank 3's select gate), against 169.3 ps in the reference;
at the routed reference's ratio of SS to TT slew (1.24) that is about 47 ps
at TT. The register files' clock pins were the worst pins of run 3
(125.3 ps behind a BUFx4); a BUFx12 brought them under 51 ps from run 4 on.
The mean arrival at global route is 229.6 ps against the reference's
268.9 ps, and the specification's targets (Partition clock tree) are met on
these estimates. The port registers stand 25 ps before to 16 ps after the
mean (input register 204.7 to 213.3 ps, response registers 225.9 to
245.7 ps), inside sign-off's 45.5 ps.

On the worst path of run 3 the two banks of pair 0 share the clock path
down to ``clkbuf_pair0`` (CRPR 15.1 ps, 9.7 ps in the reference). The worst
path of run 5 started at the adder select of pair 1, which the script had put
among the input register's ungated registers, because the database escapes
the brackets of ``gen_pair[1]``. Its clock shared only the root with the
capture (CRPR 2.6 ps). In run 8 the select has its own group on its pair's
branch: the worst path, from that select to ``u_bank2.other_word[16]``,
takes 12.7 ps of CRPR, and global route ends at -83.3 ps against -89.1 ps
for run 5 on the same placement.

Hold
====

Before repair at the tree stage the violators of run 3 were mostly the input
register (``in_compare`` 256, ``in_operand`` 254, ``in_row`` 56) and the
select stage behind it (``select_operand`` 57), 804 endpoints below zero in
all; the register files had 13 pins among them, where they took most of the
reference's 3,240 buffers (``wdata_in`` at the head of its repair log). With
HB4xp67 as the data inputs' port buffers (run 4) the input register dropped
out of that list. The flow's hold margin of 10 ps still costs a good part of
the buffers: in run 3 the repair reached zero TNS after about 1,030 buffers
and used 430 more for the margin.

In run 4 hold repair stopped on one scan input behind the adder select of
pair 1 (RSZ-0064, -16.7 ps at FF after the tree). The tree stage and the
global-route stage now give such a scan input a hold buffer of their own;
none was needed in run 5.

Budgets
=======

``make check-budgets BUDGET_TOP_OUT=... BUDGET_PART_OUT=...`` on the sign-off
exports of the clean build of commit 5a7b66a, with the committed SDC::

    BUDGET LOOSER input max: 58 ports, worst u_part3/cmd_compare[150], SDC 500.0 ps, top 843.2 ps
    BUDGET LOOSER output max: 260 ports, worst u_part1/rsp_data[119], SDC 500.0 ps, top 710.3 ps
    BUDGETS FAIL: 2 kinds of budget looser than the top gives

The minima pass. ``make check-budgets-fails`` loosens the minimum of
``cmd_bank_lane`` to 200 ps in a copy of the SDC::

    BUDGET LOOSER input min: 12 ports, worst u_part2/cmd_bank_lane[9], SDC 200.0 ps, top -35.4 ps
    BUDGETS FAIL: 3 kinds of budget looser than the top gives
    BUDGET CHECK FAILS ON A BAD INPUT, AS IT SHOULD

The maxima fail on the top's side (``signoff/pending``, key
``bank_partition_budgets``). Since the release's partition is the one that
the top was built and timed with, the check has not yet been run on a top
built from this partition's views.

Shared adder
============

Each shared adder's cells (6,196 and 6,368 of them, found as the cells that
both banks' FADD operand registers reach and that reach both banks' result
registers) sit in the placed database of run 1 at a median of (48.5, 26.2)
um for pair 0, between its registers, and (43.5, 82.1) um for pair 1, 20 to
35 um north of its operand registers (44.2, 58.5 and 48.2, 67.8 um) and
result registers (27.8, 46.5 and 25.2, 61.8 um). Moving the adders failed
twice (run 2, above). A third try (run 11) held pair 1's adder (4,651 cells
before repair) to an inclusive region of x 28 to 58 um and y 40 to 70 um
ahead of global placement; global placement stopped with an error at a
density of 0.65 and again at 0.72::

    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The committed flow (run 10) places pair 1's adder as run 1 did, at a median
of (42.4, 82.6) um, so the select path still crosses that distance. The
worst paths at global route end on ``result_new``, ``other_word`` and
``fadd_old_word`` (128 endpoints each), the FADD loop through the shared
adder. A region or fence that the placer accepts, or the RTL change that
moves the pair's select a stage earlier, is left open (the RTL is frozen).

Checks on the committed flow
============================

``make partition-global_route THREADS=4`` on commit d4f4a7b, from global
placement in the build folder, reproduced run 10 to the picosecond (global
route -88.16 ps, hold met, 146 hold buffers at global route, 60%). On its
databases::

    FLW-0058 floorplan and scan targets met in build/bank_partition/7_place.odb
    VT SHARE PASS bank_partition: SLVT 23.0% of 31834 cells (7328 SLVT, 24506 LVT, 0 RVT) ... limit 25%
    SCAN SHIFT PASS bank_partition: 4 chains, 2752 flops, longest 688, 260 bits compared
    SIGNOFF PARTIAL bank_partition (not signed off): 4 passed (signoff run --early on 6_scan_chains.odb:
      placement, constrained, exceptions, sdc)

The last two ran on the global-route database and on the scan-stitched one.
The worst path at global route runs from the adder select of pair 1 to
``u_bank3.result_new[7]``: the select's clock, 211 ps at the tree stage,
reads 228.4 ps on global-route parasitics against 217.8 ps at the capture,
so the select's lead is lost by then (CRPR 12.6 ps).

Not run
=======

Detailed routing, extraction and sign-off were not run for any of these
databases: global route still misses setup by 80 to 90 ps. The views, the
top's rebuild on them and flat timing were not run either, so the port
registers' skew and the clock slew above are the flow's estimates, not
sign-off's.
