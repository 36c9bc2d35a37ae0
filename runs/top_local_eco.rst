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
attempt to the next, and the 235 it reports at the end equal the two stopped
attempts' count. The router's own check (``drt::check_drc``, in a session of
its own, by hand) read the written database in four boxes that hold all 235
report markers and found 754 markers there (483 end-of-line keep-outs, 86
metal spacing, 85 end-of-line spacing, 74 corner spacing, 26 minimum width,
no short), every one of which it also finds at the same place in the route
stage's database (``9_route_fix.odb``), where it finds 2 more; sign-off read
that database's routing and DRC clean. The 38 hold cells' nets and the 226
swaps changed nothing that this check sees. A whole-die check was stopped by
the machine for memory (44 GB). The stage's log was later overwritten by an
unintended second start of the stage (the make of a later check, after a
change of comments in ``flow/top/eco_local.tcl``), which the machine stopped
for memory before it wrote anything but ``10_eco_unrouted.odb`` again (the
same size); the figures above were read from the first log.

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

``make top-final`` then copied ``10_eco`` to ``final`` and wrote the GDS,
the antenna report (0 violations) and the views.

Both levels were signed off on the build directory with the tree of commit
dbc84ec:

* ``signoff run signoff/bank_partition.toml --record -j 2``: **SIGNOFF PASS**,
  28 passed, setup +3.1 ps, hold +0.2 ps, as before.
* ``signoff run signoff/tau_top.toml --record -j 12``: SIGNOFF FAIL, 25 passed;
  failed: slack, levels; open: ir, electrical (58 min).

  - ``slack`` failed only on two rows of the pending list under which nothing
    fails any more: ``tau_top:slack:hold/*`` and
    ``tau_top:slack:output_setup/func/*``. Hold: +5.5 ps at SS
    (``u_feedthrough.stage1[59]``), +8.6 ps at TT, +4.5 ps at FF (the queue
    macro's ``wen_in``, left alone by the ECO), the same in shift mode;
    output setup +55.5 ps at ``ft_out[134]``. Setup -64.036 ps at SS (335 of
    27,983 endpoints, 4.665 ns in all), under its row.
  - ``levels`` failed because the partition's ``--release`` report predates
    the comment change in ``rtl/fp32_minmax.sv`` (commit 1f428b3).
  - ``electrical``: slew 254 pins at SS (worst ``e1_operand[135]$_DFF_P_/D``
    at 0.6305 ns), 63 at TT, 54 at FF, under its row; capacitance none.
  - ``ir``: 4.1681% and 4.4911%, the ``tool:`` row.
  - routing, DRC (``drc`` 3 of 3), LVS, clocks (clock slew 50.7 ps at TT),
    port skew, equivalence, gate-level simulation, mutants and the rest
    pass.

The project's checks on the sign-off exports and final databases:

* ``make check-flat-timing``: fails at func SS on setup only (-64.0 ps, TNS
  -4.7 ns); hold passes in every mode and corner (+6.9, +12.1 and +4.5 ps at
  func SS, TT and FF; +4.3, +5.7 and +6.3 ps at shift SS, TT and FF); model
  against flat timing as before (setup within 25.7 ps, hold within 51.8 ps, no
  pin hidden).
* ``make check-budgets``: functional mode fails, inputs up to 651.9 ps after
  the edge (5 ports, worst ``u_part1/scan_in[2]``) and outputs needed up to
  597.8 ps before it (71 ports); shift mode passes (1,726 budgets).
* ``make check-scan-tau_top`` on the final databases: SCAN SHIFT PASS, 30
  chains, 23,395 flops, longest 918, 6,095 bits compared.
* ``make check-vt-tau_top`` on the final databases: 11.0% SLVT (20,269 of
  184,043 cells).
* ``make check-floorplan LEVEL=tau_top`` on a copy of the final database: the
  top's floorplan targets are met.
* ``make check-top-ir``: TOP IR PASS, 1.44% VDD and 1.83% VSS with each
  partition's current along its straps.

Against the better figure of the two earlier tops (the tops
of c29c0ee and 14fbee2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Better of the two tops
     - This top
   * - Hold
     - -4.9 ps at FF on one endpoint, SS and TT met
     - met at SS, TT and FF (+5.5, +8.6, +4.5 ps)
   * - Output setup
     - met
     - met (+55.5 ps at ``ft_out[134]``)
   * - Slew
     - 415 pins at SS, worst 0.648 ns
     - 254 pins, worst 0.631 ns
   * - Flat timing, hold
     - fails func FF, shift SS, shift FF
     - passes in every mode and corner
   * - Port budgets, inputs
     - up to 675.2 ps, 5 ports
     - up to 651.9 ps, 5 ports
   * - Setup
     - -64.1 ps at SS
     - -64.0 ps at SS
   * - Clock slew
     - 50.7 ps, met
     - 50.7 ps, met

With the two rows taken off the pending list, ``signoff run
signoff/tau_top.toml --only slack -j 6`` (an output folder of its own) read
SIGNOFF PARTIAL: slack open on the setup row alone, setup -64.036 ps and hold
+4.501 ps. ``signoff run signoff/bank_partition.toml --release -j 8`` on the
same build then read **SIGNOFF PASS**, 29 passed, and ``signoff run
signoff/tau_top.toml --only levels`` (an output folder of its own) passed
``levels`` (SIGNOFF PARTIAL, since only that check ran).
