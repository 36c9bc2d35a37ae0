=====================================================
Top: global-route capacity over the partitions
=====================================================

Over a partition the top's global router saw about 3 of M6's 9 tracks a
0.57 um cell, with the power grid removed and the layer adjustment at 0
(``top_route.rst``). The cause is the partition abstract's topmost
obstruction layer.

Probe
=====

One ``bank_partition`` instance was placed in a 120 x 120 um die with four
M6 nets and no power grid, and routed globally with no layer adjustment.
The router's cell capacities (``dbGCellGrid``) were read over the partition,
away from its pins, with the abstract's obstructions varied in a copy of its
LEF:

.. list-table::
   :header-rows: 1

   * - Abstract obstructions
     - M4 taken
     - M5 taken
     - M6 taken
     - M7 taken
   * - M1 to M5 and the implant layers (the flow's abstract)
     - 12 of 12
     - 12 of 12
     - 5 of 9
     - 0 of 9
   * - M1 to M5
     - 12 of 12
     - 12 of 12
     - 5 of 9
     - 0 of 9
   * - M1 to M4
     - 12 of 12
     - 6 of 12
     - 0 of 9
     - 0 of 9
   * - M5 only
     - 0 of 12
     - 12 of 12
     - 5 of 9
     - 0 of 9
   * - M5 only, no pins
     - 0 of 12
     - 12 of 12
     - 5 of 9
     - 0 of 9
   * - none, and a routing obstruction of the top's own on M1 to M5
     - 12 of 12
     - 12 of 12
     - 0 of 9
     - 0 of 9
   * - M1 to M4, and a routing obstruction of the top's own on M5
     - 12 of 12
     - 12 of 12
     - 0 of 9
     - 0 of 9

So the router takes about half the tracks of the layer just above a block's
topmost obstruction layer, with or without pins, and nothing for an
obstruction of the top's own. Obstruction boxes of a master cannot be
removed from a database in a session (``dbBox_destroy`` left all nine), so
the fix has to be in the LEF.

Fix
===

``flow/top/abstract.tcl`` takes the M5 obstruction out of the abstract that
it writes, and ``flow/top/pdn.tcl`` blocks M5 over each partition instance
with a routing obstruction of the top's own, after the power grid is built.
The routed partition's hand-off LEF keeps its M5 obstruction.

The placed top of the clean build of commit 5a7b66a, written to DEF and read
back with each abstract, routed globally with the flow's adjustments (M2
0.4, M3 to M7 0.15) and five congestion iterations, without the clock tree:

.. list-table::
   :header-rows: 1

   * - Abstract
     - M6 resource
     - Overflow
     - Wire length
   * - M1 to M5 obstructed
     - 762,563
     - 667 tracks (M6 461, M4 102, M2 34, M3 30, M7 29, M5 11)
     - 1,041,325 um
   * - M1 to M4 obstructed, M5 blocked by the top
     - 1,158,813
     - 37 tracks (M6 27, M4 10)
     - 1,032,340 um

Flow run
========

``make top-global_route THREADS=6`` on commit 73b2af3, with the clean
build's routed partition and its views (the partition's stages were not
rerun). Placement and the clock tree gave the clean build's figures again
(clock tree: setup -152.4 ps, hold -4.9 ps, 5,359 hold buffers), since
neither reads the router's capacity. At global route, without repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build of 5a7b66a
     - 73b2af3
   * - Overflow
     - 1,854 tracks (M6 1,195)
     - 152 tracks (M6 92, M4 37)
   * - Setup, SS
     - -483.2 ps (TNS -44.4 ns)
     - -206.3 ps (TNS -61.1 ns)
   * - Hold, FF
     - -213.7 ps (TNS -101.5 ns)
     - -150.5 ps (TNS -1.4 ns)
   * - Global wire
     - 1,228,133 um
     - 1,173,298 um

Of the 152 tracks left, 60 lie in the north band behind the request pins
(x 87 to 99 um), 10 at the die edges beside the feedthrough pins and 3 at the
partitions' pin edges. The setup TNS rose while the worst path improved;
this was not traced in this run.

Mesh, pins and feedthrough
==========================

The next run (``make top-global_route THREADS=6``) added the 5.4 um supply
mesh with spine stacks of two cut rows, spread the north and south pins over
the spine at one density and put the feedthrough pins on the M6 tracks
between the M8 straps (81.0 to 135.4 um). A first try with full spine stacks
overflowed by 1,250 tracks, 663 of them in the spine and 286 in the north
band (``top_power_grid.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 73b2af3
     - mesh, pins, feedthrough
   * - Overflow
     - 152 tracks (M6 92, M4 37)
     - 210 tracks (M6 109, M4 55, M5 31)
   * - of it at the die edges
     - 10
     - 17
   * - of it in the north band
     - 60
     - 80
   * - Setup, SS
     - -206.3 ps (TNS -61.1 ns)
     - -516.2 ps (TNS -59.2 ns)
   * - Hold, FF
     - -150.5 ps (TNS -1.4 ns)
     - -232.8 ps (TNS -118.2 ns)
   * - Global wire
     - 1,173,298 um
     - 1,260,400 um

The clock tree stage ended at setup -168.0 ps with 2,050 hold buffers. The
worst hold path at global route ends at
``u_return_queue.g_info[5].stored_entry[6]``, whose clock arrives 271.6 ps
after its last buffer at FF: the gated leaf net
``clknet_1_1__leaf_u_return_queue.g_info[5].info_clk`` has 11 sinks spread
over 48 x 50 um of the spine's north half, and its guides run 644 um. The
worst setup path starts at a register clocked 904.6 ps after the root at SS.
Both come from clock-gate groups whose registers are scattered over the
spine, which the clock-tree structure is to fix; they were not pursued here.
This run's database also carried the two-row spine stacks, since replaced by
four rows (``top_power_grid.rst``).
