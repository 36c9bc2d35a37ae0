======================================================
Partition: hold budget and macro placement for routing
======================================================

The partition's first global route (``runs/partition_cts_route.rst``) was
stopped with 5,580 overflowing edges. Four runs followed, each judged at the
clock tree and at a trial global route of ten congestion iterations on the
tree's database (THREADS=2, layer adjustments as in
``flow/partition/route.tcl``). Setup is at SS with 5% OCV, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS
     - After the tree: setup WNS, TNS; hold buffers
     - Trial global route
   * - macros one to each quarter of the core, minimum input delay 0 ps
     - -27.3 ps, -1.2 ns
     - -41.3 ps, -6.8 ns; 3,884
     - 5,580 overflowing edges (full run, stopped)
   * - the same, minimum input delay 25 ps (commit 3233ed1)
     - -27.3 ps, -1.2 ns
     - -40.6 ps, -6.7 ns; 2,395
     - 889 congested cells, all horizontal, x 70 to 80 um, y 0 to 40 um
   * - macros packed west along the south edge at an 18 um pitch (117dac7)
     - -49.2 ps, -9.8 ns
     - -78.3 ps, -20.4 ns; not counted
     - 482 congested cells, x 50 to 70 um, y 0 to 40 um
   * - macros in two columns against the west edge
     - -38.4 ps, -1.9 ns
     - -66.1 ps, -10.5 ns; 3,240
     - 11 congested cells, overflow 1 each

Diagnosis. Giving the minimum input delay the clock-to-output of the top's
broadcast register (25 ps at FF with the early derate; the reason is in
``constraints/bank_partition_func.sdc``) took 1,489 hold buffers out of the
pin column, but the overflow stayed: the router's report names cells of zero
horizontal capacity over the easternmost macro and beside it. No horizontal
layer below M5 crosses a macro, so the 280 pins of the east edge between
y = 10 and 37 um, beside that macro, could leave only through the 11 um gap
between it and the edge, where the macro's own 212 pins also come out.
Packing the macros west moved the congestion with the macro. With the macros
in two columns against the west edge the east two thirds of the core are free
of macros over the whole pin edge, and the trial route overflowed on 11 cells
by one track each.

Setup after the tree is worse than with one macro to each quarter. The worst
paths run through the FP32 adder that two banks share, from
``gen_pair[*].gen_shared.odd_selected`` to the banks' ``result_new``: the
launch and capture clock paths part at the root of the tree (no reconvergence
credit), so the 5% derates count on the whole of both, about 25 ps.
