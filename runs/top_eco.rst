=================================
Top: repair on the routed block
=================================

``make top-eco`` runs the partition's repair on the routed top
(``flow/top/eco.tcl``): slew and capacitance repair, clock buffers one
size up, and a new route of only the nets that changed.
``make top-eco-unrouted`` stops ahead of the detailed route and writes
``10_eco_unrouted.odb``. Hold is repaired only when ``TOP_ECO_HOLD_MARGIN``
is given. The runs below read the top's routed database of the clean
checkout of commit 5a7b66a and sign-off's parasitics
(``parasitics/{corner}.spef``, both corners in one session by
``read_spef -corner``) in a scratch folder, with THREADS=4 and the
routed partition's hand-off views.

Repair
======

The routed top as read by the ECO::

    routed, extracted, ss setup   core_clk  -693.28
    routed, extracted, ss hold    core_clk  -195.77
    routed, extracted, ff hold    core_clk  -190.98
    routed, extracted: 1571 slew and 12 capacitance violations
    routed, extracted: 111 clock nets with a sink slew over 65 ps

``repair_design`` found 892 nets over (``RSZ-0034``), resized 576 cells and
inserted 223 buffers in 484 nets. 106 clock buffers went one size up. Three
clock nets were left, since their drivers are not on the script's list of
LVT buffers. The worst of them, ``net11464`` at 368.4 ps, feeds two leaf
buffers and a delay buffer of the trunk and is driven by ``wire11465``, a
``BUFx16f`` in SLVT that repair had put on the clock net. Legalization moved 905 cells, one of them by 81.6 um, and 1,940 nets
were to be routed again, 1,717 of which lost their wires.

A first run also repaired hold with a 6 ps margin, on 1,822 endpoints. It
stopped at the bound of 5% more cells::

        0 |       0 |       0 |            0 |    +0.0% | -200.345 | -94844.617 | u_return_queue.g_info[100].stored_entry[7]$_DFF_P_/D
    final |       0 |    3262 |            0 |    +0.5% | -174.088 | -67588.523 | e0_operand[24]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3262 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

After 3,262 buffers the worst endpoint (margin included) was still at
-174.1 ps: the top's hold misses come from the clock tree's skew
(``runs/top_clock_tree.rst``), which buffers only hide. The
script now leaves hold alone unless a margin is given.

Global route
============

The second run's ``global_route -end_incremental`` was still in maze
routing an hour later (seen in the debugger in
``grt::FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``) and was stopped. The top's own global
route ends with overflow at its edges and the partitions' pin edges and
goes on with ``-allow_congestion``; with that flag, and the route stage's
layer adjustments, the ECO's global route ended in about eight minutes with
``[WARNING GRT-0115] Global routing finished with congestion.``, and the
whole run to ``10_eco_unrouted.odb`` took ten.

Not run
=======

The top's ECO detailed route was not run. It would need about 30 GB and an
hour beside the partition's ECO, and the routed top it starts from is
itself unfinished (10,348 markers after the route stage's two iterations,
``runs/top_route.rst``), so most of its work would be that route's. There
are no figures after the repair. The report session for the routed top
(``make top-eco-report``, TT only) gave the sign-off figures again:
setup -362.24 ps, 719 pins over their slew limit, 12 over the capacitance
limit, clock pin slew up to 468.6 ps on 380 of 15,856 clock pins.
