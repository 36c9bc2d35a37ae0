=====================================
Partition: repair on the routed block
=====================================

``make partition-eco`` repairs the routed partition with its extracted
parasitics and routes again only the nets that the repair changed
(``flow/partition/eco.tcl``, with the procedures in ``flow/eco.tcl`` and
the make rules in ``flow/eco.mk``). It reads ``final.odb``, which stays as
the route stage wrote it, and writes ``10_eco.odb`` and ``11_eco.odb`` (two
rounds), each with its DEF and SPEF. ``make partition-eco-report`` gives
timing, slew and clock slew of the three databases, one OpenROAD session a
corner. All runs below read the routed database of the clean checkout of
commit 5a7b66a (``runs/signoff.rst``) in a scratch folder, with THREADS=4,
on a machine that other jobs shared.

Why the earlier route reworked the core
=======================================

The earlier script (commit d56b2da) met 9,514 markers in the router's first
iteration and 2,795 after its fifth, against the 223 of the routed
database. Four runs on the same database traced the cause:

- The router given the routed database unchanged, in a fresh session,
  ended its first iteration on the same 223 markers, 208,922 um of wire
  and 359,592 vias as the route stage. It keeps every wire that it is
  given, and the guides saved in the database (DRT-0157, 308,523 guides)
  serve it as they are.
- ``remove_fillers``, ``global_route -start_incremental`` and
  ``-end_incremental`` and ``filler_placement`` without any repair left
  the guides of all 35,374 nets as they were, and the router's first
  iteration had the same 67 markers at 30% as the untouched run.
- ``extract_parasitics`` rewrites every net's wire and drops the router's
  patches: on the routed database all 35,372 nets changed in the DEF, and
  their 52,392 ``RECT`` patches were gone. This is why the first recorded
  run, which extracted before routing, met 721,479 markers. The scripts
  read the route's SPEF and extract only after writing the database.
- The earlier script itself, stopped after the router's first iteration:
  9,927 markers, but only 864 of 35,372 nets had new wires (the 260 that it
  took off and their neighbours). Nine in ten markers lay east of
  x = 72 um, and so did 76 of its 116 new cells. That is the pin strip along
  the east edge, where 865 pins take every second M4 track and the rows are
  filled to 79 and 88%, and where the route stage had left its own 223
  markers.

So the router did not rework the core. The script's hold margin of 10 ps
drew 87 endpoints at FF (52 in the strip), and the buffers put into that
strip reopened the part of the route that the route stage had barely
finished. At 6 ps, 4 endpoints at FF were under the margin, none of them in
the strip (10 at SS and FF together). Hold inside a block reads 4 to 6 ps
worse in flat timing than alone, so the first round keeps 6 ps.

This OpenROAD has no ``-repair_pdp`` and no incremental option on
``detailed_route`` (``help detailed_route`` lists ``-repair_pdn_vias``,
``-clean_patches``, ``-no_pin_access``, ``-save_guide_updates`` and
``-single_step_dr`` among others); without ``-save_guide_updates`` it says
``[INFO DRT-0245] skipped writing guide updates to database.``, which only
means that its own guide changes are not written back. The router reads
the guides saved in the database, and the incremental global route rewrites
only those of the nets that it routes again. The scripts also set the global route stage's
layer adjustments (M2 0.4, M3 to M5 0.15) before the incremental global
route; the first round's router gave the same markers with and without them.

The stage
=========

Each round reads the parasitics per corner (``read_spef -corner``). The
first round repairs slew and capacitance (``repair_design`` with a 10%
margin), takes the driving buffer of each clock net whose worst sink is
over 65 ps at SS one size up, and repairs hold (``repair_timing -hold``) at
6 ps of margin; the second repairs hold alone, at 2 ps. The cells that the
repair left alone are locked around ``detailed_placement`` and set back to
PLACED. Only new nets, nets whose pins changed and nets on a new, resized
or moved cell lose their wires (``odb::dbWire_destroy``) ahead of
``global_route -end_incremental``, then fillers, ``global_connect`` and
``detailed_route`` bounded at 20 iterations. A router that stops on a pin
without access point (DRT-1231) runs again with that net's wires taken off
too; none of the runs below met it.

First round
===========

The routed database as the first round reads it (SS and FF in one
session, each with its SPEF)::

    routed, extracted, ss setup   core_clk  -88.46
    routed, extracted, ff hold    core_clk   -0.70
    routed, extracted: 203 slew and 0 capacitance violations
    routed, extracted: 11 clock nets with a sink slew over 65 ps

The repair::

    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 13 buffers in 20 nets.
    [INFO FLW-0112] 11 clock buffers resized
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    [INFO FLW-0113] 37 cells new, resized or moved; 75 nets to route again, 52 wires taken off

Ten of the clock buffers went from ``BUFx12`` to ``BUFx16f`` and one from
``BUFx8`` to ``BUFx12``; legalization moved no cell more than
12.7 um. Ten of the 23 new cells stand east of x = 72 um, five of them
hold buffers in the north-east corner. The router's markers by iteration
(pin access 3 min 49 s, the route 54 min 52 s, 11.5 GB at most)::

    iteration    0     1    2    3    4    5    6    7    8    9   10
    markers  2,916 1,017  986  672  606  513  441  416  345  271  175
    iteration   11   12   13   14   15   16   17   18   19   20
    markers    123   92   67   62   37   33   34   11   11   11

The whole run took 61 minutes. The router left no short. Ten of its 11
markers are metal spacing and end-of-line rules on M2 and M3 in the pin
strip, and one is a V4 cut spacing at x = 27.9 um; none involves a net
that the ECO changed. Besides the 75 nets, the router gave new wires to
2,137 others while it worked on its markers. The route stage had stopped
at its bound with 223 markers; the ECO's iterations went on with those as
well. Wire length went from 208,922 to 208,292 um and vias from 359,592 to
360,728.

Second round
============

After the first round, hold had moved at every corner, most likely with
the larger clock buffers and their new wires: the worst FF endpoint went
from -0.70 to -5.93 ps (``u_bank1.select_compare[17]`` to
``u_bank2.select_operand[30]/SI``, a scan path whose capture clock comes
38 ps after its launch). The second round reads ``10_eco.odb`` and its
SPEF, leaves the clock tree alone and repairs hold alone. Three tries:

- Hold at 6 ps with slew repair: 73 endpoints were under the margin, 42 in
  the pin strip, and their 74 buffers took the router's first iteration to
  4,285 markers (1,979 after the second, when it was stopped).
- Hold at 2 ps with slew repair: 12 endpoints (5 in the strip) took 10
  buffers, and ``repair_design`` split 7 nets with 3 buffers. The router
  reached 0 markers in its sixth iteration (304, 33, 19, 17, 17, 0) and
  hold was met, but the split scan-enable nets came out slower than the
  wire-load figures that ``repair_design`` had for them
  (``[WARNING EST-0027] no estimated parasitics. Using wire load
  models.``): 23 pins over the slew limit at SS, up to 339.8 ps on
  ``u_bank2.hold_data[*]/SE``, and 24 at TT, where the first round had left
  none.
- Hold alone at 2 ps, as committed::

    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    [INFO FLW-0113] 10 cells new, resized or moved; 20 nets to route again, 0 wires taken off

  The repair had already left the 10 nets that it split without wires. The
  router's markers by iteration were 34, 12, 11, 11 and 0, after which it
  stopped (21 minutes in all, on a machine loaded to about 20 threads).
  A trial that ran ``repair_design`` on placement estimates after the hold
  repair found nothing to repair and gave the same markers and figures.

Before and after
================

Each figure comes from ``flow/eco_report.tcl`` in a session of its own for
each corner, reading sign-off's SPEF for ``final.odb`` and each round's own
extraction after it. Sign-off extracts once and writes the same parasitics
for every corner (its ``SS.spef`` and ``FF.spef`` are the same file), and
so does the ECO. The sessions time the flow's functional constraints, with
scan enable free as in repair, so setup reads 8.8 ps better than sign-off's
-97.3 ps. The slew counts, TT clock slew and FF hold of ``final.odb`` are
sign-off's (-0.72 ps there). Clock pins are every input pin on a clock net,
the tree's own buffers and gates among them: 3,438, where sign-off counts
2,752 and 47 over the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final.odb``
     - ``10_eco.odb`` (first round)
     - ``11_eco.odb`` (second round, hold alone)
   * - router markers
     - 223
     - 11
     - 0
   * - SS setup WNS, TNS
     - -88.46 ps, -17.76 ns
     - -81.61 ps, -16.96 ns
     - -81.61 ps, -16.95 ns
   * - hold, worst at SS, TT, FF
     - 3.28, 7.66, -0.70 ps
     - 1.50, 1.46, -5.93 ps (FF TNS -19.39 ps)
     - 1.50, 2.44, 2.03 ps
   * - pins over the slew limit at SS, TT, FF
     - 138, 121, 187 (122, 121, 186 scan enable)
     - 0, 0, 42 (41 scan enable)
     - 0, 0, 42 (41 scan enable)
   * - clock pin slew at TT, pins over 60 ps
     - 150.2 ps, 57
     - 100.9 ps, 47
     - 100.9 ps, 47
   * - capacitance violations
     - 0
     - 0
     - 0
   * - cells new, resized or moved; nets routed again
     - \-
     - 37; 75
     - 10; 20
   * - run time (THREADS=4)
     - \-
     - 61 min
     - 21 min

Not run or not met
==================

- Scan-enable slew at FF: 41 pins (and one other) over the limit after
  both rounds, up to 335.2 ps on ``u_bank2.select_compare[*]/SE``, none at
  SS or TT. The second round no longer repairs slew (see above); a
  repair of these nets with parasitics that match their routed wires was
  not tried.
- Clock slew: 47 pins over 60 ps at TT, up to 100.9 ps. One size up took
  the worst net from 150.2 to 100.9 ps; the nets left need a split or a
  shorter route, which the script does not do.
- Setup (-81.6 ps here) is not repaired by the ECO.
- The second round keeps 2 ps of hold margin, less than the 4 to 6 ps that
  flat timing takes from a block; flat timing was not run on the ECO's
  databases.
- The restart on DRT-1231 was never exercised: no run met it.
- The first round above ran before the layer adjustments went into the
  script. A rerun of the committed script from ``final.odb`` (``make
  partition-eco`` in a fresh build folder) gave the same markers at every
  iteration and the same DEF. Its second round had been started with the
  earlier 6 ps margin and was stopped; the second round above ran on the
  first run's ``10_eco.odb`` with the committed make rules.
- No first round without the clock changes was run, so how much of the
  hold shift the larger clock buffers caused is not measured.
- Sign-off, GDS and views were not run on ``10_eco.odb`` or
  ``11_eco.odb``; how the ECO's database feeds them is open.
