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
