==========================
Top: clock tree structure
==========================

The clean build of commit 5a7b66a clocked the top's registers 507.6 to
625.2 ps after the root at SS, through a tree that the tree builder grew from
155 clock-gate groups and 547 delay buffers that balanced them to the latest
one. Sign-off read 191.4 ps of port skew (limit 45.5 ps), 468.6 ps of clock
slew at TT (limit 60 ps) and -171.6 ps of hold at FF, with 5,359 hold
buffers.

``flow/top/cts.tcl`` now builds the tree as a structure (doc/spec.rst, Core
clock tree): a BUFx16f at the north port drives the trunk 104 um south to the
die centre, where one buffer feeds a BUFx12 beside each partition clock pin
and another feeds four quadrant buffers; those feed 16 region taps, and each
tap feeds branch buffers of at most 16 roots. A root clocks at most 20
registers within 24 um. The 154 clock gates are copied by region and split by
place into 1,265 copies (ICGx2 to ICGx5 by load, sharing enable and test
enable), each at the root of its own group. Delay buffers balance the region
taps and then the group roots; a partition's clock pin counts as a sink at
its timing model's insertion.

Runs
====

Each run is ``make top-global_route THREADS=3`` from the clean build's placed
top (commit 73b2af3's abstract), with the tool's own figures: SS setup and FF
hold, placement parasitics at the tree, global-route parasitics after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build 5a7b66a
     - 083a170
     - 200327a (copies by region only)
     - 95ec291 (adopted)
   * - Register clock pins at the tree, SS
     - 507.6 to 625.2 ps
     - 318.7 to 350.9 ps
     - 318.6 to 350.8 ps
     - 318.6 to 350.8 ps
   * - Setup at the tree
     - -152.4 ps (TNS -45.8 ns)
     - -122.2 ps (-65.2 ns)
     - -70.0 ps (-17.5 ns)
     - -79.9 ps (-30.4 ns)
   * - Hold buffers
     - 5,359
     - 3,198
     - 3,200
     - 3,207
   * - Overflow at global route
     - 1,854
     - 3
     - 0
     - 0
   * - Setup at global route
     - -483.2 ps (-44.4 ns)
     - -286.1 ps (-89.2 ns)
     - -176.5 ps (-33.1 ns)
     - -166.4 ps (-25.0 ns)
   * - Hold at global route, SS / FF
     - -213.7 / -199.5 ps
     - -28.8 / -20.2 ps
     - -156.4 / -142.8 ps
     - -42.9 / -31.5 ps

In the adopted run the registers arrive 303.2 to 373.7 ps after the root at
global route (SS), so the 40 ps skew target of the specification, met at the
tree (32 ps), is missed there by 30 ps; the branch nets' routes differ from
the tree stage's estimates, and the BUFx2 delay cells are weak. Clock slew at
TT is 48.4 ps at the tree and 50.4 ps at global route. In the run with gate
copies by region only, one copy's registers spread over 60 um and its net
took 50 fF at global route: 357 ps of slew and the 142.8 ps hold miss, which
is why every copy is split by place again. The overflow figure owes most to
the abstract of commit 73b2af3 (``top_route_capacity.rst``). 720 to 800 of
the failing setup endpoints are enable pins of gate copies, 649 of them the
return queue's entries, whose registers span the north band.

Not settled: the global-route stage takes every non-default rule off and lets
clock nets use M4 to M7, so the trunk lies mostly on M5. A scratch variant
that kept the rule on the branch nets and routed clocks on M6 and M7 gave 55
tracks of M6 overflow, setup -203.0 ps and hold -103.6 ps, and was not taken.
No detailed route or sign-off run has been made with this tree.

With the mesh and the corrected partition model
===============================================

``make top-global_route THREADS=6`` on commit 9146dc6: the tree above, the
5.4 um supply mesh with four-row spine stacks, the spread pins and the
feedthrough between the M8 straps (``top_power_grid.rst``), and the clean
build's routed partition with the corrected timing model
(``partition_timing_model.rst``), whose SS insertion the tree now reads as
281.5 ps instead of 199.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - Overflow
     - \-
     - 79 tracks (M6 67; die edges 32, north band 24, spine 19)
   * - Setup, SS
     - -137.0 ps (TNS -74.5 ns)
     - -540.9 ps (TNS -181.6 ns)
   * - Hold, FF
     - -5.6 ps, 3,391 hold buffers
     - -21.3 ps (TNS -0.12 ns)

The tree stage put the regions at 278.2 to 338.5 ps and the partitions'
registers at 430.0 ps: a partition pin cannot be clocked earlier than the
trunk's branch to it, so with the larger insertion the partitions sit about
100 ps after the top's registers. Every one of the 200 worst setup endpoints
at global route is an enable pin of a copied return-queue entry gate
(``u_return_queue.g_info[*].u_info_gate``), fed from ``ret_ready`` (410 ps
budget) through the enable logic to all copies; the worst reaches an ICGx2
with 280.2 ps of wire in its last net and 143.6 ps of setup time. Limiting
the copies of those gates, or placing each entry's registers together, is
the next work on the tree; neither was tried in this session.
