=============================================
Top: clock tree, global and detailed routing
=============================================

The top's first pass past placement. Placement is commit 5ad9637's flow
from a clean build (``make top-place THREADS=4``: WNS +2.3 ps, no failing
endpoint, 50.1% of the rows, ``runs/tau_top_place.txt``). The partition's
detailed route was still running when the top's tree was due, so the
stages below ran by hand in a folder of their own (``BUILD_DIR`` set, the
stage scripts as make calls them) with timing models written from the
partition's clock-tree database (``flow/top/abstract.tcl`` on
``8_cts.odb``) in place of its routed views. ``make top-final`` builds the
same stages on the routed views. Setup is at SS with 5% OCV, hold at FF,
with placement parasitics unless named.

Clock tree
==========

``flow/top/cts.tcl`` (THREADS=4). The partition model's clock tree paths at
SS are 237.0 and 277.0 ps, so each partition pin is to be clocked 257.0 ps
before the top registers' mean.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - after the tree builder
     - 11,916 core_clk register pins, mean 506.6 ps, 426.8 to 582.5 ps;
       queue macros 520.7 to 584.7 ps
   * - register groups balanced
     - 503 delay buffers in two rounds; group means 574.5 to 592.7 ps
   * - partitions hung
     - target 326.4 ps, pins at 315.3 to 317.8 ps; setup -170.6 ps,
       -40.1 ns; hold -95.1 ps, -111.4 ns on 5,066 endpoints
   * - setup repair (20 passes)
     - -122.8 ps (120 cells moved to SLVT)
   * - hold repair, delay cells allowed
     - 3,049 cells (+1.4% area), hold met with the 10 ps margin
   * - legalized (the stage's database)
     - setup -118.2 ps, -29.0 ns; hold SS -27.4 ps, FF -13.7 ps,
       -85 ps; register clock pins 546.3 to 710.5 ps

The trial before this one (``runs/top_clock_tree.rst``) stitched scan chains
by location alone and let hold repair use buffers only: 11,823 hold
endpoints after the tree, then 10,456 hold buffers, after which detailed
placement failed in the spine (DPL-0036). Stitching each chain one clock
group at a time (101 to 124 group changes in the four northern chains, 6 to
29 elsewhere) halved the failing endpoints, and the kit's LVT delay cells
cut the repair to 3,049 cells.

The worst setup path runs from the ``ret_ready`` port (410 ps of the
specification's budget outside) through eleven gates to the enable of the
return queue's entry clock gate ``u_return_queue.g_info[35].u_info_gate``.
That gate is clocked at 434.8 ps, 151 ps before the registers' mean at
585.9 ps, because it stands above its own registers' subtree, and the path
misses by 118 ps. Clocked at the mean it would pass by about 33 ps.

Global route
============

``flow/top/global_route.tcl`` with M2 at 0.4 and M3 to M7 at 0.15, 20
congestion iterations, overflow allowed: 831 global-route cells overflow,
1,885 tracks in all. By place (x in um from the west edge):

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow (tracks)
   * - west edge (x < 5), the feedthrough inputs ``ft_in``
     - 386
   * - east edge (x > 255), the feedthrough outputs ``ft_out``
     - 333
   * - the northern band, request ports and combiner (y > 200)
     - 790
   * - the rest of the spine and the channel between partition rows
     - 376

A run at 0.25 on M3 to M7 and 50 congestion iterations was still in maze
routing after an hour and was stopped; with overflow left, repair at global
route re-routes every repaired net with congestion iterations, and a run was
still in ``repair_design`` 45 minutes after the route and was stopped too.
This pass goes to detailed routing without repair at global route
(``TOP_GRT_REPAIR`` = 0). That run's own report (THREADS=8, 19 minutes of
global routing)::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2        416303   238808  57.36%       3 /  1 /   61
    M3        801915   459923  57.35%       1 /  5 /   86
    M4        632312   404263  63.93%       9 /  2 /  177
    M5        615993   323940  52.59%       2 /  6 /  144
    M6        762563   220015  28.85%      14 /  1 / 1179
    M7       1189397   182794  15.37%       2 /  5 /  313
    Total    4418483  1829743  41.41%      31 / 20 / 1960

With global-route parasitics and no repair, setup is -330.8 ps (TNS
-44.6 ns) at SS, and hold -96.1 ps at SS and -123.9 ps at FF (TNS
-21.6 ns). The paths behind these figures were not read in this pass; the
overflow's detours are the first suspect, and a hold miss at SS points at
clock skew from the routed clock nets as well.

Detailed route
==============

``flow/top/route.tcl`` on that database. A run bounded at six iterations
(THREADS=8) used 27 GB and was still in its first iteration after 55
minutes; the partition's first iteration took 10 minutes for a sixth of
the top's wire length, and its next ones as long again, so six would have
taken five hours or more. It was stopped, and the pass routes the first
iteration only (``TOP_DROUTE_END_ITER`` = 1, THREADS=10).

The router's report after its first iteration (47 minutes, 7 h 19 min of
CPU, 27.5 GB at its peak)::

    Number of violations = 43742.
    Viol/Layer      M1    M2   V2    M3   V3    M4   V4    M5   V5   M6   V6   M7
    CutSpcTbl        0     0    0     0  727     0  443     0   80    0  100    0
    EOL              0  1682    0   735    0   487    0   117    0   57    0   11
    Metal Spacing  131   788    0  1604    0  1135    0   194    0  265    0   26
    Recheck         16  5293    0  4066    0  2136    0  1019    0  530    0  193
    Short            0  2431  179  1910   47  1795   57   623   14  186   17   93
    eolKeepOut       0  8877    0  2258    0  2652    0   584    0  135    0   49

With ``-droute_end_iter 1`` the router went on into a second iteration, so
the bound counts iterations from zero. After it (55 minutes, 30.8 GB at its
peak; 1 h 42 min of detailed routing in all)::

    Number of violations = 10923.
    Viol/Layer      M1    M2   V2    M3   V3    M4   V4    M5   V5   M6   V6   M7
    CutSpcTbl        0     0    0     0  346     0  192     0   22    0   41    0
    EOL              0   540    0   283    0   275    0    67    0   24    0    0
    Metal Spacing   82   208    0   826    0   368    0    84    0  126    0    6
    Recheck          1   339    0   236    0    37    0     5    0    4    0    0
    Short            0   465   33   663    9   484    8    89    4   49    3   17
    eolKeepOut       0  2379    0   861    0  1373    0   302    0   69    0    3

That run's post-processing went on into ``check_antennas``, which had not
ended 40 minutes later when the session's runs were stopped, so no routed
database was written. ASAP7 has no antenna rules: the check is left out at
the top (commit 9000082), and the database is written before the power
checks.

Detailed route, second run
==========================

The same global-route database, ``flow/top/route.tcl`` of commit 9000082,
THREADS=7 beside the partition's route. The markers were the same after
each iteration as in the first run at THREADS=10 (43,742, then 10,923);
detailed routing took 2 h 11 min (14 h 41 min of CPU, 29.6 GB at its peak),
and the stage wrote ``final.odb``, DEF and SPEF 2 h 16 min after it
started.

With the extracted parasitics, each corner reading the SPEF on its own
(the stage's report, flow timing with the partition's clock-tree models)::

    extracted, ss setup   core_clk -411.06   fab_clk 669.33
    extracted, ss hold    core_clk  -99.90   fab_clk  18.87
    extracted, ff setup   core_clk   -4.47   fab_clk 898.91
    extracted, ff hold    core_clk -103.45   fab_clk   8.64
    wns max -411.06, tns max -66260.27 ; wns min -103.45, tns min -19321.22

The worst setup path runs from a return-queue macro's read address
(``u_return_queue.g_macro[0].u_queue.rd_addr[3]``) to the queue's
``fetch_info[16]``. The worst hold path is a scan shift path inside one
queue entry, ``u_return_queue.g_info[68].stored_entry[17]`` QN to
``stored_entry[5]`` SI with no cell between them, whose launch clock
arrives at 329.5 ps and capture clock at 560.8 ps at FF: 231 ps of skew
between two registers of one entry. The cause of that skew (the entry's
clock-gate branches, or detours of the unfinished route on the clock
nets) was not traced in this pass.

Scan enable buffered, tree on the routed views
==============================================

The first sign-off run found ``scan_en`` driving all 12,134 SE pins from
the port (``runs/signoff.rst``): the top's placement repaired with scan
enable held by case analysis. With commit 15fb522 it repairs with scan
enable free, as the later stages do, and ``make top-global_route
THREADS=6`` rebuilt the top from placement, now with the tree on the
routed partition's hand-off views, as ``make`` runs it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - detailed placement
     - WNS +2.87 ps, TNS 0; ``repair_design`` inserted 576 buffers in 91
       nets, and the port's scan_en net now has 26 pins, buffers among
       them
   * - clock tree, after the builder
     - core_clk registers at 562.2 ps mean (510.9 to 606.3), the
       partitions' clock pins at 353.9 ps mean; setup -195.7 ps (TNS
       -54.6 ns), hold -71.2 ps
   * - clock tree, repaired
     - setup -143.0 ps (TNS -43.6 ns), hold -4.5 ps, 5,357 hold buffers
   * - global route, no repair
     - 1,837 tracks of overflow (M6 1,158, M7 243, M4 163, M5 143, M3 76,
       M2 54); setup -488.7 ps (TNS -67.1 ns), hold -263.2 ps (TNS
       -104.0 ns)

Against the run on the partition's clock-tree models, the tree stage
needs 5,357 hold buffers for 3,049 cells there, and global route is worse
on both setup and hold, with about as much overflow. The hold figure at
global route was not traced in this pass. This database was not routed
in detail: the sign-off runs above are of the earlier top.

The rebuilt top's congestion report (``9_congestion.rpt``, 814 congested
global-route cells) was read for the next floorplan. 475 of the cells with
horizontal overflow report a horizontal capacity of 3 tracks, where M6
alone, the only horizontal layer over a partition, has about 8 tracks in a
0.57 um cell less the 15% adjustment. They cluster in three places: the
west and east die edges at y = 80 to 140 um (the 288 feedthrough pins, 138
cells), the strip at x = 60 to 100 um, y = 140 to 200 um (the east edge of
``u_part1`` and the spine beside it, 221 cells), and x = 160 to 200 um,
y = 160 to 200 um (the west edge of ``u_part3``, 57 cells). At one such
cell by the east edge (257.07 to 257.64 um, 101.46 to 102.03 um) the
database holds no power wire or via below M9, so the power grid's stacks
are not what takes the tracks there; what does was not found in this pass.
The feedthrough registers stand in the spine (x = 90 to 170 um), not at
the edges.

Global-route capacity over the partitions
=========================================

The placed top of commit 5a7b66a (``make top-place THREADS=8`` from a clean
build) was routed globally in a scratch folder, without the clock tree,
with the flow's adjustments (M2 0.4, M3 to M7 0.15) and five congestion
iterations: 667 tracks of overflow on 483 global-route cells. By place:

.. list-table::
   :header-rows: 1

   * - Place
     - Cells
     - Overflow (tracks)
   * - west die edge (x < 1.2 um), the 288 ``ft_in`` pins on M6
     - 113
     - 156
   * - east die edge (x > 258.5 um), the 288 ``ft_out`` pins on M6
     - 48
     - 68
   * - the partitions' pin edges and the spine beside them (x = 78 to
       92 um and 168 to 181 um)
     - 129
     - 170
   * - the spine's northern band (y > 200 um)
     - 62
     - 97
   * - elsewhere
     - 131
     - 176

The router's cell grid (``dbGCellGrid``, 0.57 um cells) was read over
``u_part0`` away from any pin or net (x = 30 to 50 um, y = 11 to 35 um):
M6, the only horizontal layer over a partition, has 9 tracks a cell, of
which 6 are taken before any net outside the M8 strap bands, and all 9 under
them (the M5-to-M8 via stacks); M7 has 9, of which 2 are taken outside
the bands. With the M6 and M7 adjustment set to 0, 5 of M6's 9 tracks are
still taken and none of M7's; with every power wire and via removed from
the database as well, 5 of M6's 9 remain taken. So the global router sees
about 3 free horizontal tracks a cell over a partition, against 9 drawn,
and it is not the power grid that takes them. What does was not found in
this pass (the router's source is not on the machine). The overflow at the
die edges and the pin edges is where that shortage and the pins meet; the
feedthrough pins take every second M6 track over 37 um of each die edge.

Clean build of commit 5a7b66a
=============================

``make signoff THREADS=8`` in a fresh clone: the top placed against the
placed partition's abstract while the partition routed, then its tree,
global route and detailed route on the routed partition's views, with the
43 port buffers of commit 5a7b66a and scan enable buffered. The stages'
own figures (SS setup, FF hold; placement parasitics until global
route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree, repaired
     - setup -152.4 ps (TNS -45.8 ns), hold -4.9 ps; 5,359 hold buffers
   * - global route, no repair
     - 1,854 tracks of overflow (M6 1,195, M7 256, M4 178, M5 125, M3 62,
       M2 38); setup -483.2 ps (TNS -44.4 ns), hold -213.7 ps (TNS
       -101.5 ns); 1,228,133 um of global wire
   * - detailed route, two iterations (49 min, 29.4 GB at its peak)
     - 10,348 markers; 1,056,209 um of wire
   * - extracted, each corner reading the SPEF on its own
     - SS setup -693.3 ps, SS hold -195.8 ps, FF setup -174.6 ps, FF hold
       -191.0 ps; TNS -67.3 ns (setup), -89.7 ns (hold)

The worst setup path runs from a return-queue macro's read address
register (``u_return_queue.g_macro[0].u_queue.rd_addr[0]``, clocked
610.2 ps after the root at SS) to ``u_return_queue.fetch_info[5]``; the
worst hold path from the input port ``req_operand[24]`` to its register,
whose clock arrives 553.0 ps after the root at FF against 320.8 ps at the
launch side. Both are clock-tree depth and skew: the tree is about 600 ps
deep, and global route's detours lengthen the clock nets (read on the same commit's global-route database in an
earlier clean build with the same figures: the leaf net
``clkbuf_leaf_0_core_clk`` went from 3.8 fF on placement estimates to
42.8 fF at global route, and the capture clock of the port register
``e0_compare[125]`` at FF from 208 to 624 ps). The routed top is worse than the pass of commit
9000082 (-411.1 ps), which had its tree built on the partition's
clock-tree timing models and scan enable unbuffered.
