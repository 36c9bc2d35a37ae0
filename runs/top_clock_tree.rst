=====================
Top: the clock tree
=====================

Trial runs of ``flow/top/cts.tcl`` on the placed top (WNS -9.4 ps before the
tree), with timing models written from the partition's clock-tree database
in place of its routed views (THREADS=4). Setup is at SS with 5% OCV, hold at
FF, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers at SS
     - Partition clock pins
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - the tree builder alone, partitions on its macro tree
     - mean 586.9 ps, 531 to 644 ps
     - 398 to 667 ps
     - \-
     - hold skew -358.5 ps to a partition pin
   * - partitions and queue macros off the tree
     - mean 496.6 ps, 443 to 564 ps
     - \-
     - \-
     - -67 ps on scan inputs between groups
   * - register groups balanced (547 delay buffers), partitions hung
     - groups 557.0 to 576.3 ps
     - 310.6 to 319.1 ps (target 310.6 ps)
     - -175.4 ps, -34.3 ns
     - -93.9 ps, -158.2 ns (11,823 endpoints)
   * - the same after repair, hold buffers held to 25% of instances
     - \-
     - \-
     - -119.3 ps, -25.8 ns
     - -76.6 ps, -54.9 ns (14,422 hold buffers)

The tree builder puts the clock gates (155, treated as sinks with the
insertion delay of their own subtrees) and the partitions on a macro tree and
the 1,876 ungated registers on a register tree of their own, and balances the
two with chains of delay buffers at their roots. The partitions' pins were
then clocked up to 280 ps away from the top's registers. The stage now takes
the partitions' and the queue macros' clock pins off the net before the tree,
hangs each queue macro on the register tree at the depth of the flops, brings
every register group (the ungated tree and each clock gate's registers) to
within 6 ps of the latest one by delay buffers ahead of its clock gate or of
the register tree's root, and hangs each partition from the tree buffer that
clocks its pin one model insertion delay (the mean of the model's earliest
and latest clock tree paths) before the top registers' mean arrival.

What remains is the depth of the tree: about 565 ps at SS, of which the
launch and capture clock paths of two register groups share nothing but the
port. The 5% early and late derates then count on both whole paths, about
50 ps at SS and 30 ps at FF, and nearly every scan input and many input
ports miss hold at FF. With the hold buffers held to 25% of the instances
repair stopped at -76.6 ps; the stage now allows 40%.
