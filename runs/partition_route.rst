=================================
Partition: the first routed pass
=================================

The partition from a clean build to detailed route, with the macros in two
columns against the west edge (``runs/partition_macro_floorplan.rst``), on
commit 44bff22 (``make partition-global_route THREADS=8``, then ``make
partition-route THREADS=8``). Setup is at SS with 5% OCV, hold at FF
unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Area, cells
   * - detailed placement (ideal clock)
     - -38.4 ps, -1.9 ns
     - \-
     - 4,712 um2 (58%), 30,419 cells, 16.9% SLVT
   * - clock tree, before repair
     - -71.6 ps, -13.7 ns
     - -42.2 ps, -9.4 ns
     - \-
   * - clock tree, repaired (3,240 hold buffers)
     - -66.1 ps, -10.5 ns
     - 0.0 ps (SS +7.4 ps, FF +8.0 ps)
     - 5,062 um2 (62%)
   * - global route, before repair
     - -165.2 ps, -28.4 ns
     - -13.1 ps, -61 ps
     - \-
   * - global route, repaired (31 buffers for slew, 1,227 resized, 249 hold buffers)
     - -105.8 ps, -25.3 ns
     - -1.7 ps, -3.4 ps
     - 5,094 um2 (63%), 34,683 cells, 22.2% SLVT
   * - detailed route, extracted
     - see below
     - see below
     - see below

Global routing passed with M2 at 0.4 and M3 to M5 at 0.15. Setup lost
100 ps between the tree and global route: the worst paths are still the
FP32 adder that two banks share, from a bank's ``fadd_old_word`` register
through the adder to the other bank's ``result_new``, 44 logic levels in
the clock-tree stage's report, with the launch register clocked 277 ps and
the capture register 230 ps after the root, so that the skew alone takes
47 ps of the period.

Detailed routing
================

The router's markers by optimization iteration (THREADS=8, about 6 minutes
an iteration until the 11th, then 10 minutes, then 2.5 minutes on the last
handful)::

    iteration   0     1     2     3     4     5    6    7    8    9   10   11
    markers  12,700 4,658 4,111 1,519 1,219 1,000 793  652  575  529  421  299
    iteration  12   13   14   15   16   17   18   19   20   21 ... 28 ... 41 ... 50
    markers   172  123   74   55   55   55   44   44    8    7       4      4      3

Every marker of the fifth iteration's report lies between x = 82 and 88 um,
within 9 um of the east edge, where the partition's 865 pins stand on M4 at
0.096 um (every second M4 track over 83 of the edge's 94 um). The cells
next to that edge reach their pins through what M4 is left, and the router
spends its later iterations there.

From about the 50th iteration the router was left with three markers, all
M3 metal spacing, at 2.5 minutes an iteration. Its own bound is 64
iterations; the router was still running six and a half hours after it
started when the session's runs were stopped, and it had written nothing.

Bounded route
=============

The route stage is now bounded (``PARTITION_DROUTE_END_ITER`` = 20, commit
9000082, which also writes the database before the power and antenna
checks). ``make partition-route THREADS=8`` on the same global-route
database: the markers were the same as above through the 19th iteration,
and the 20th, the last, left 44 (the unbounded run's 20th had left 8)::

    Viol/Layer          M2     M3     M4     V4
    CutSpcTbl            0      0      0      4
    EOL                  2      2      1      0
    Metal Spacing        0     13      0      0
    Short                5      1      0      0
    eolKeepOut           6      6      4      0

All 44 lie between x = 86.0 and 88.0 um, at the east pin edge. Detailed
routing took 2 h 18 min (7 h 33 min of CPU, 11.6 GB at its peak); the stage
took 2 h 22 min. With the extracted parasitics (the stage's report)::

    extracted, ss setup   core_clk -88.99   (TNS -20.0 ns)
    extracted, ss hold    core_clk  -0.48
    extracted, ff setup   core_clk 180.80
    extracted, ff hold    core_clk  -0.45

The worst setup path is still the shared FP32 adder, from
``gen_pair[0].gen_shared.odd_selected`` to ``u_bank0.other_word[24]``; the
worst hold path runs from the input port ``cmd_compare[103]`` to its
input register. GDS and the three timing views followed (``make
partition-gds partition-views``), and the sign-off run is recorded in
``runs/signoff.rst``.

A repair on the routed database was tried by hand, not as a stage: the
wires of the 31 signal nets named in the marker report were destroyed, an
incremental global route gave them guides, and ``detailed_route`` ran
again (THREADS=3). It started from 572 markers and stood at 127 after its
seventh iteration (572, 270, 216, 155, 131, 127, 127), worse than the 44
it started from, and was stopped after 50 minutes. The markers sit where
the pins leave too few M4 tracks, so rerouting the same nets in the same
place does not clear them; the pin edge itself is the next work.

Density at the pin edge
=======================

On the global-route database of commit 5a7b66a (``make signoff
THREADS=8`` from a clean checkout), the rows' fill by 2 um strip of x
rises from 56 to 60% over most of the core to 78.6% at x = 84 to 86 um and
88.0% at 86 to 88 um, where the markers lie. In the 84 to 88 um strip stand
700 hold buffers, 518 port buffers, 322 scan flops and 799 AO21 cells: the
ports' input registers, their logic and the buffers that placement and
the tree's hold repair add beside them.

Two variants kept the global placer off the strip with a partial
placement blockage, removed again before detailed placement (which reads
any blockage as a hard one), in a scratch folder from the same floorplan
(THREADS=6):

.. list-table::
   :header-rows: 1

   * - Variant
     - Fill at x = 82 to 90 um, global route
     - Setup WNS: placed, tree, global route (repaired)
   * - clean build, no blockage
     - 65.7, 78.6, 88.0, 56.4%
     - -38.4, -66.1, -105.4 ps
   * - last 8 um at a density limit of 50
     - 32.0, 31.2, 60.7, 60.8%
     - -66.5, -79.9, -202.3 ps
   * - last 6 um at a density limit of 25
     - 46.8, 13.1, 21.6, 58.4%
     - -65.8, -87.8, -212.7 ps

Both spread the strip, but both lost about 100 ps of setup at global route
on the shared FP32 adder path (``odd_selected`` to ``result_new``), so
neither went on to detailed routing. Whether that loss comes from the
blockage or from the placer's spread between runs was not separated.

Bounded route of the clean build
================================

The clean build of commit 5a7b66a (``make signoff THREADS=8``; the same
as a THREADS=10 run of that commit before it) routed its own global-route
database. The markers by optimization iteration::

    iteration   0     1     2     3     4     5    6    7    8    9   10
    markers  12,926 4,913 4,524 1,982 1,529 1,073 898  714  611  441  280
    iteration  11   12   13   14   15   16    17   18   19   20
    markers   196  164  141  141  131  131  1,526  566  322  223

The fewest, 131, came after the 15th and 16th iterations; the 17th raised them to
1,526, and the bound at 20 stopped it on 223 (216 of them at x = 84.0 to
88.6 um). The earlier pass's global-route database, of an earlier commit,
had come down to 44 by the 18th iteration.
