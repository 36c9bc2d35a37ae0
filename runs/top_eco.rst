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

The routed top of commit 1a3e239
================================

``make top-eco THREADS=10`` on the routed top of the build of commit
1a3e239 (``runs/build_1a3e239.rst``), with the route stage's own parasitics
(``9_route.spef``, which read -109.99 ps at SS against sign-off's -110.0),
``TOP_ECO_HOLD_MARGIN=2`` and the clock repair off (``TOP_ECO_CLOCK_REPAIR``,
0 by default now: the top's clock slew passes, and a larger buffer moves the
skew that the port skew limit reads).

Repair
------

The same in all three runs below (``10_eco.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (the ECO's own estimate)
   * - Routed, extracted
     - SS setup -109.99 ps (TNS -6,968 ps), hold -20.36 ps at SS and -24.04
       ps at FF; 525 slew and 2 capacitance violations
   * - ``repair_design``
     - 349 slew, 1 capacitance violations and 7 long wires found; 137 cells
       resized, 151 buffers in 259 nets
   * - Setup repair over all 220 failing endpoints
     - 474 cells resized (326 of them to a faster Vt), 50 pin swaps, 1 clone,
       no buffer (``RSZ-0075 makeBufferedNet failed`` on every attempt);
       -97.0 ps, 6 endpoints left, worst ``u_part3/cmd_compare[224]``
   * - Hold repair, 52 endpoints
     - 99 buffers, +2.0 ps
   * - Legalization
     - 502 cells new, resized or moved; largest move 83.2 um

Setup repair cannot buffer on the routed database, so the worst path, a
broadcast wire into ``u_part3/cmd_compare[224]`` at 817 ps of slew, stays
(see ``runs/top_model_slew.rst`` for its cause).

Detailed route keeping the unchanged nets' wires
------------------------------------------------

1,159 nets lost their wires. The router stopped three times in its first
iteration on a pin without access point, each a scan flop's ``SE`` pin on a
scan-enable net that kept its wires and none of whose cells had changed::

    [ERROR DRT-1231] Pin u_regs.u_counters.atomics\[17\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_return_assembler.prefix7\[100\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin e0_operand\[237\]$_DFF_P_/SE does not have access point

The script takes such a net's wires off and routes again, at most three
times. The first iteration's markers grew from retry to retry (4,553 at 30%
of it in the first, 7,949 at 60% in the second, 18,914 at 80% in the third),
and the third stop ends the stage; it was stopped there.

Every wire taken off, the incremental global route kept
-------------------------------------------------------

With ``TOP_ECO_UNROUTE=all`` every signal wire was taken off (61,440 more)
and the detailed router started from the guides of the incremental global
route. It converged to 0 markers in 40 minutes (8,449 after its first
iteration, peak 33 GB). But the incremental global route had ended with
congestion (``GRT-0115``), and the changed nets detoured. The ECO's own
extracted figures::

    after the ECO, extracted, ss setup    core_clk  -498.70
    after the ECO, extracted, ss hold     core_clk     4.17
    after the ECO, extracted, ff setup    core_clk  -215.50
    after the ECO, extracted, ff hold     core_clk    -9.46
    after the ECO, extracted: 180 slew and 2 capacitance violations

The worst path runs from ``ret_data[157]`` through ``wire16062``, a BUFx2
that ``repair_design`` put on a long wire and that now drives 90.1 fF at
362.7 ps of slew. The net from ``ret_data[195]``'s QN had 124.8 um of wire
in the routed top and 519.5 um after the ECO (178.5 um on M7 and 192.8 um on
M6) for pins within 35 um of each other, at 1,050 ps of slew. No cell that
the ECO kept had moved by more than 5 um except one resized AO21 (7.6 um).

Every wire taken off, global route made again whole
---------------------------------------------------

The stage now routes globally from scratch when every wire is taken off
(``TOP_ECO_UNROUTE=all``), with the global-route stage's settings. That route
ended without overflow (wire length 1,191,555 um, against 1,177,666 um
before the repair), and the detailed route went from 34,425 markers after
its first iteration to 0 after ten (1 h 3 min at 10 threads, peak 33.6 GB).
The ECO's own extracted figures, against the routed top's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top (``9_route``)
     - After the ECO (``10_eco``)
   * - Setup at SS
     - -109.99 ps (TNS -6,968 ps)
     - -209.06 ps (TNS -12,613 ps)
   * - Hold at SS / FF
     - -20.36 / -24.04 ps
     - -14.09 / -17.57 ps
   * - Slew / capacitance violations
     - 525 / 2
     - 293 / 7
   * - Clock nets with a sink over 65 ps at SS
     - 17
     - 19

The worst path is the return assembler's carry chain into ``ret_data[188]``,
whose last gate, an AOI21x1, now drives 33.3 fF at 370.9 ps of slew, and the
register is clocked 334.8 ps after the root where the build's
``ret_data[176]`` was clocked 365.8 ps after it: routed again, the clock
nets and the repaired nets took other wires, and the repair, made on the old
route's parasitics, no longer fits them.

Verdict
-------

Three ECO runs on the routed top, each ending differently, none better than
the routed top: keeping the unchanged wires stops on pins without access
points; taking every wire off but keeping the incremental global route
detours the changed nets; routing everything again moves the clock and the
repaired nets by more than the repair gained. ``TOP_ECO`` stays 0, and the
top's post-route ECO is an open item on ``signoff/pending`` with these three
runs as its attempts. The databases are not kept.
