=================================================================
Top: post-route ECO with every wire kept (SLVT swaps, hold cells)
=================================================================

The routed top of commit 14fbee2 (``runs/top_repairs.rst``) missed hold at
SS, TT and FF from the ``ft_in`` ports into the feedthrough's first flops,
output setup at ``ft_out[134]``, slew on 448 pins at SS, and the partition
input budgets (9 ports, up to 681.6 ps). The ECOs of ``runs/top_hold_eco.rst``
repaired with ``repair_timing`` and routed the changed nets again; none gave a
clean database. The runs below change the routed database so that almost no
wire has to be drawn again. They ran in the build directory of that build,
whose synthesized netlists equal those of the RTL of commit 1f428b3 byte for
byte.

Timing read as sign-off reads it
================================

``flow/top/eco_timing.tcl`` reads the routed database, its SPEF and then the
SDC, one corner and one mode a session, as sign-off does. On the routed top
(``9_route_fix.odb`` and its SPEF, which equals sign-off's
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` line for line after the
date) it reads at SS in functional mode the reference register
``cmd_row[43]``, setup -64.08 ps, hold -11.41 ps, ``ft_out[134]`` -7.84 ps and
448 slew pins (worst 665.7 ps): sign-off's figures.

Trials (session scripts run by hand, not in the tree)
=====================================================

Each trial changed the routed database in a timing session, without routing,
and read timing in sign-off's order at one corner. Hold figures are the worst
endpoint's.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the 30 SS endpoints' drivers (port buffers ``BUFx12``) to RVT
     - hold -11.41 to -1.39 ps at SS, -5.98 to -2.06 ps at FF: not enough,
       and RVT is not among the flow's libraries
   * - as above, the feedthrough flops to RVT as well
     - -1.57 ps at SS, -1.86 ps at FF
   * - a ``BUFx2`` in front of each of those 30 endpoints' D pins
     - hold +4.95 ps at SS (the worst endpoint gained 16.4 ps; the cell's
       table delay at a light load is 23 ps), +0.07 ps at FF
   * - 230 cells to SLVT: the drivers of every net over the slew limit, the
       cells of output paths within 20 ps, and the cells of the paths into the
       partitions' scan inputs and five late ``cmd_compare`` inputs
     - slew pins 448 to 255, worst slew 665.7 to 630.5 ps; ``ft_out[134]``
       -7.84 to +53.38 ps; setup -64.08 ps unchanged, TNS -5.20 to -4.65 ns;
       arrivals at ``u_part1/scan_in[2]`` 30 ps and at the ``cmd_compare``
       pins 40 to 70 ps earlier; hold unchanged
   * - as above, with the cells of the 1,197 worst setup paths as well (1,419
       cells)
     - setup -62.86 ps, TNS -2.33 ns: 1.2 ps of worst slack for six times the
       cells; not taken

The ECO stage
=============

``make build/tau_top/10_eco.odb`` (``flow/eco.mk``) on ``9_route_fix.odb``:

1. ``10_eco_swaps.txt`` (``eco_timing.tcl`` at SS, functional mode): 226
   cells to SLVT, 178 drivers of nets over the slew limit, 3 cells of output
   paths within ``TOP_ECO_SETUP_MARGIN`` (20 ps), and 45 cells of the paths
   into 22 partition inputs that arrive more than 500 ps after the
   partition's registers' clock (the clock at the partition's pin plus 235.6
   ps, the mean of its SS view's shortest and longest tree).
2. ``10_eco_hold_MODE_CORNER.txt`` (six sessions, the swaps made first): the
   endpoints below ``TOP_ECO_HOLD_TARGET`` (6 ps): 33, 23 and 30 lines in
   functional mode and 33, 24 and 29 in shift mode at SS, TT and FF; 39
   endpoints in all, 35 of them the feedthrough's first flops. With a target
   of 10 ps there were 227, most at FF in functional mode.
3. ``10_eco_unrouted.odb`` (``flow/top/eco_local.tcl``): one hold cell at each
   endpoint's own pin, the smallest of HB1xp67 to HB4xp67 whose light-load
   delay at 70% covers the shortfall at every corner, if setup at SS keeps
   20 ps: 2 HB3xp67, 4 HB2xp67 and 32 HB1xp67 on 38 endpoints. The macro pin
   ``u_return_queue.g_macro[1].u_queue.u_macro/wen_in`` (+4.5 ps at FF) is
   left alone: with a HB1xp67 in front it read -6.5 ps at FF in a trial with
   the new nets not yet routed. Legalization moved only the 38 new cells (each
   keeps a free site on either side), up to 10.7 um; 76 nets lost their
   wires, and the incremental global route routed them.
4. ``10_eco.odb`` (``flow/top/eco_route.tcl``): the detailed route of those
   nets, keeping every other wire; then the swaps, the extraction and the
   reports.

The first route swapped first
-----------------------------

The first version of the stage made the 226 swaps before the detailed route
(12 threads). The router stopped twice on a pin without access point
(``DRT-1231``), on the same two scan flops' SE pins as the hold-only ECO of
``runs/top_hold_eco.rst``; each time the stage took that net's wires off and
ran again. The third attempt's first iteration ended at 19,782 markers on M2
to M7 (715 to 2,286 shorts a layer, 570 to 2,775 end-of-line keep-outs), the
second at 10,247; the hold-only ECO's had ended at 1,685. The run was stopped
there. Its cause was not established: the markers are spread over every
layer, and the router counted 503 unique instances where the hold-only ECO
had 486 (the swapped cells' SLVT masters, and the hold cells). The stage now
makes the swaps after the detailed route: a change of Vt keeps the cell's
layout (the SLVT and LVT LEFs differ only in the implant layers' names), so
the wires need no change.

The route
---------

``10_eco.odb`` (12 threads, 1 h 19 min for the stage): the router stopped on
``u_return_queue.g_info[3].stored_entry[3]$_DFF_P_/SE`` at 40% of its first
iteration (63 markers so far) and on ``e0_operand[74]$_DFF_P_/SE`` at 70% of
the second attempt's (235), the same pins as before; the stage took each net's
wires off and ran again. The third attempt began its first iteration with
those 235 markers, ended it at 544, and then read 310, 277, 236 and, from the
fifth iteration to the bound of 15, 235: the router keeps its markers from one
attempt to the next, and the 235 it reports at the end are the two stopped
attempts' count. The router's own check (``drt::check_drc``, in a session of
its own, by hand) read the written database in four boxes that hold all 235
report markers and found 754 markers there (355 end-of-line keep-outs, 66
metal spacing, 64 corner spacing, 59 end-of-line spacing, 19 minimum width,
no short), every one of which it also finds at the same place in the route
stage's database (``9_route_fix.odb``), where it finds 2 more; sign-off read
that database's routing and DRC clean. The 38 hold cells' nets and the 226
swaps changed nothing that this check sees.

Timing after the ECO, as sign-off reads it (``make top-eco-report``,
functional mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - ``ft_out[134]``
     - Slew pins (worst)
   * - SS
     - -64.04 ps
     - +5.52 ps
     - +55.51 ps
     - 254 (630.5 ps)
   * - TT
     - +87.08 ps
     - +8.60 ps
     - met
     - 63
   * - FF
     - +138.99 ps
     - +4.50 ps
     - met
     - 54

Sign-off
========

SIGNOFF_RESULT
