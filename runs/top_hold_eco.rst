===============================================================
Top: repair after routing (hold, output setup and slew)
===============================================================

The routed top of commit 14fbee2 (``runs/top_repairs.rst``) missed hold at
SS, TT and FF from the ``ft_in`` ports into the feedthrough's first flops,
output setup at ``ft_out[134]``, and slew on 448 pins, and had no repair after
routing. These runs repair it on the routed database (``make top-eco``,
``flow/top/eco.tcl``, ``flow/top/eco_route.tcl``), in the build directory of
that build, whose synthesized netlists equal those of commit 1f428b3 byte for
byte (same sha256 at both levels; the RTL changed only in comments).

The hold misses
===============

Sign-off's worst hold path at SS (func mode, ``timing/func/SS/hold.rpt``)::

    0.3351 ^ cmd_row[43]$_DFF_P_/CLK         reference register of the port
    0.3351 v input external delay            (minimum input delay 0)
    0.3569 v ft_in[219] (in)
    0.3923 v wire1467/Y (BUFx12_ASAP7_75t_L)
    0.3923 v u_feedthrough.stage1[219]$_DFF_P_/D
    0.3912 ^ u_feedthrough.stage1[219]$_DFF_P_/CLK
    0.4037   data required (uncertainty 8.0, hold 4.6)
            slack -0.0114

The port's arrival follows the clock at the register nearest the mean clock
arrival (the SDC helper's ``at_mean_arrival``); the feedthrough's first flop is
clocked 56 ps after it, and the data path is a port buffer and 57 ps.

The flow's sessions read the ports differently from sign-off
==============================================================

The ECO's first reports (three corners loaded, constraints read before the
parasitics) read that hold at -3.5, -1.1 and -0.9 ps at SS, TT and FF, against
sign-off's -11.4, -8.1 and -6.0 ps, and ``ft_out[134]`` at +7.0 ps against
-7.8 ps. The SDC takes the ports' reference register from the clock arrivals
that the session has when the SDC is read. Sessions on the same routed
database and SPEF, SS alone (a session script run by hand, not in the tree):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register of core_clk's ports
     - Hold into ``u_feedthrough.stage1[219]``
     - Setup at ``ft_out[134]``
   * - SPEF read, then the SDC (as sign-off does)
     - ``cmd_row[43]``
     - -11.41 ps
     - -7.84 ps
   * - SDC read, then the SPEF
     - ``_83362_``
     - -18.58 ps
     - -16.26 ps
   * - ECO: SS, TT and FF, SDC before the SPEF
     - ``u_return_queue.g_info[74].stored_entry[11]``
     - -3.47 ps
     - +6.98 ps
   * - sign-off, ``timing/func/SS``
     - ``cmd_row[43]``
     - -11.4 ps
     - -7.8 ps

The first row equals sign-off to the hundredth of a picosecond. The flow's
stages read the constraints before the parasitics and with several corners, so
their port figures are off sign-off's by up to about 15 ps either way. The ECO
that made this top covers that with margins on the ports (below); reading the
parasitics first, a corner a session, is the cure and is not in the flow yet.

Repair runs
===========

Each run read the routed top (``9_route.odb`` or ``9_route_fix.odb``, equal:
the marker repair had nothing to do) and its SPEF at SS, TT and FF, with the
routed partition's views, and stopped after legalization and the incremental
global route (``ECO_ROUTE = 0``). Figures after repair are the ECO's own, with
the changed nets without wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Outcome
   * - A
     - setup repair and hold margin 5 ps, no slew repair; 6 threads
     - stopped in setup repair: ``[ERROR RSZ-0074] Failed to build tree from
       global routes for pin '_69207_/Y'`` (found route to 1 pins, expected 2)
   * - B
     - slew (margin 10), setup (margin 0), hold margin 5 ps
     - 139 buffers and 129 resized (slew), 314 resized (setup), 22 hold
       buffers on 12 endpoints; setup -31.0 ps, hold +6.0/+5.3/+5.3 ps, 89
       slew pins; 384 cells changed, 1,060 nets to route
   * - C
     - hold margin 5 ps alone; 4 threads
     - 10 hold buffers, 20 nets to route
   * - D
     - as B with a hold margin of 12 ps
     - 762 hold buffers on 690 endpoints, most of them scan inputs that
       sign-off and the ECO read alike; 2,492 nets to route; the run stopped
       with an error after legalization whose text was not kept
   * - E
     - as B with the ports read 10 ps earlier for hold
     - stopped on a fault in the new script (Tcl parse error), mended
   * - F, and the make run
     - as E with setup repaired to a 20 ps margin (``make
       build/tau_top/10_eco_unrouted.odb``, 4 threads, the same figures)
     - 139 buffers, 129 resized (slew); 700 resized (431 a Vt swap) and 7
       cloned (setup, 691 endpoints within the margin); 163 hold buffers on
       64 endpoints (reference register as in the table's third row); setup
       -31.0 ps, hold +15.4/+10.8/+5.2 ps at SS/TT/FF, 89 slew pins,
       ``ft_out[134]`` +65.6 ps; 633 cells changed, 1,710 nets to route

Detailed route
==============

B's database was routed keeping the unchanged nets' wires (``ECO_UNROUTE =
changed``, 6 threads). The first iteration was at 40% after 17 min 38 s at
29 GB, with 5,874 markers, and stopped on a pin without access point
(``DRT-1231``, ``u_return_queue.g_info[3].stored_entry[3]$_DFF_P_/SE``, a net
that the ECO had not changed). The script took that net's wires off and ran
again: 11,744 markers at 40% after 18 min. It was stopped, as the runs on the
top of 1a3e239 had been (``runs/top_eco.rst``).

The make run's database was then routed whole from the kept global routes
(``ECO_UNROUTE = wires``: the route stage's guides for the unchanged nets, the
incremental global route's for the changed ones), 12 threads.
The route ended at 0 markers after 12 iterations (35,155 markers after the
first, 106 after the sixth), 2 h in all. Its extracted timing, as the ECO
session reads it (constraints before the parasitics, three corners)::

    after the ECO, extracted, ss setup   core_clk  -360.88
    after the ECO, extracted, ss hold    core_clk    16.66
    after the ECO, extracted, tt setup   core_clk  -105.43
    after the ECO, extracted, tt hold    core_clk     2.82
    after the ECO, extracted, ff setup   core_clk    32.61
    after the ECO, extracted, ff hold    core_clk   -14.06
    tns max -10224.51
    after the ECO, extracted: 131 slew and 0 capacitance violations

Setup at SS fell from -64.1 to -360.9 ps. The worst path, from
``u_return_assembler.g_stage[4].stage_head[2]`` to
``u_return_queue.pre_data[197]``, spends 372.7 ps on one net, ``net6830``
(``place6830/Y`` to ``_74786_/B``, 80.0 fF). Its driver was sized from
``BUFx3`` to ``BUFx6f`` and moved 0.1 um; its pins lie about 56 um apart, and
its extracted capacitance went from 0.01 to 0.08 pF (the route's and the ECO's
SPEF): the incremental global route had sent it, and other changed nets
(``net6688`` and ``net6946`` from 0.02 to 0.05 pF), round long detours, which
the detailed route followed. The next worst endpoints read -341.9, -192.7 and
-163.9 ps. This is the fault seen on the top of 1a3e239, where a changed net
took 519 um of wire for 125 (``runs/top_eco.rst``). The ECO's database was not
signed off, and ``TOP_ECO`` stays 0: the top's final database is still the
route's of 14fbee2.

The partition
=============

The partition's netlist did not change (commit 1f428b3 changed comments in
the RTL only). It was signed off again on that RTL, on the databases of the
build of 14fbee2 (``signoff run signoff/bank_partition.toml --record -j 3``):
**SIGNOFF PASS**, 28 passed, setup +3.1 ps (0.003051 ns) and hold +0.2 ps
(0.00024 ns), 26,777 synthesized cells, 43.4 mW, as on the build of 14fbee2.

Hold alone, keeping the unchanged nets' wires
=============================================

Run H repaired hold alone (no slew or setup repair), with the 5 ps margin
and the ports read 10 ps earlier, on ``9_route.odb`` (byte for byte equal to
``9_route_fix.odb``; the SPEFs differ only in their date line): 63 hold
buffers on 61 endpoints, 126 nets to route, hold +15.4, +12.4 and +6.2 ps at
SS, TT and FF and setup unchanged (-64.1 ps) in the ECO's own reading. ``make
build/tau_top/10_eco_unrouted.odb TOP_ECO_SLEW_REPAIR=0 TOP_ECO_SETUP_REPAIR=0
TOP_ECO_UNROUTE=changed`` wrote a database byte for byte equal to H's.

Its detailed route (``flow/top/eco_route.tcl``, 12 threads) kept the
unchanged nets' wires. The first attempt stopped at 40% of the first
iteration, after 11 min, on the same pin as B's
(``u_return_queue.g_info[3].stored_entry[3]$_DFF_P_/SE``, 314 markers), the
second at 30% on ``e0_operand[74]$_DFF_P_/SE`` (628 markers); each time the
script took that net's wires off and ran again. The third attempt passed the
first iteration with 1,685 markers, then read 974, 961, 886, 870, 860, 841
and from the seventh iteration on 837 markers, and ended at the bound of 15
(1 h 22 min for the three attempts): 539 shorts, 210 end-of-line keep-outs,
36 metal spacing, 23 cut spacing, 21 end-of-line spacing and 8 cut shorts,
on M2 to M7. The database is not clean and was not signed off.

Its timing, read as sign-off reads it (the SPEF first, then the SDC, one
corner a session; a session script run by hand, not in the tree) and with the
markers left as they are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Output setup, ``ft_out[134]``
     - Slew pins
   * - SS
     - -64.28 ps
     - +4.83 ps
     - -6.04 ps
     - 449
   * - TT
     - +87.17 ps
     - +2.72 ps
     - met
     - 82
   * - FF
     - +138.05 ps
     - +1.25 ps
     - met
     - 54

So the hold repair with the port margin meets hold at every corner in that
reading (from -11.4, -8.1 and -6.0 ps), and leaves setup, output setup and
slew where they were. What stands in the way is the route: a detailed route
that keeps the unchanged nets' wires does not find access to some scan flops'
SE pins and does not converge.

The marker-repair stage (``flow/top/route_fix.tcl``, one round) on this
database stopped at once: ``[ERROR FLW-0170] marker net rsp_data[236] is not
in the database``, a marker that names a net of the partition's pins.

IR drop tried again
===================

``signoff run signoff/tau_top.toml --only ir -j 2`` on the top of 14fbee2
(the final database of its build, with the tree of commit 6426aa4): drop/VDD
4.1681% at ``u_part3`` and drop/VSS 4.4911% at ``u_part0`` (at most 2%), the
same as before; the ``tool:`` row stays (SIGNOFF PARTIAL, since only that
check ran).

Next
====

* Find the pins without access point before the ECO's detailed route (the
  router's ``pin_access``) and take their nets' wires off first, or route
  the ECO's nets with the marker-repair stage (``flow/top/route_fix.tcl``)
  on the 837 markers.
* Read the SPEF before the SDC, a corner a session, in the ECO's timing, so
  that the ports' reference register is sign-off's and the port margin can go.
* Output setup at ``ft_out[134]`` and slew need changes small enough that
  the incremental global route does not detour them.
