=====================================================
Top: layer RC of the estimate fitted to the route
=====================================================

Cause
=====

The top of commit 29b4bf7 read -25.6 ps at SS after repair at global route
and -97.5 ps once routed and extracted (``runs/top_route_layers.rst``):
repair at global route stopped on an estimate that was 72 ps short of the
route. The flow estimated every wire with the platform's per-layer values
(``setRC.tcl`` of the ASAP7 platform, fitted by its authors on other
designs).

Each signal net's global-route length on each layer and via count, and its
resistance and capacitance in the route stage's extraction (``9_route.spef``,
the kit's ``rcx_patterns.rules``), were written from the build of commit
29b4bf7 by ``flow/top/layer_rc_data.tcl`` (one session on
``9_global_route.odb`` with ``estimate_parasitics -global_routing``, one on
``9_route.odb`` with the SPEF), 61,914 and 61,878 nets.

Global route against route
--------------------------

Lengths (um) and via counts of the 60,107 signal nets in both files, from the
global route's guides and from the routed wires (a query session on each
database, ``drt::route_layer_lengths`` for the wires):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route
     - Route
     - Ratio
   * - M2
     - 128,025
     - 83,346
     - 0.65
   * - M3
     - 161,049
     - 180,139
     - 1.12
   * - M4
     - 165,376
     - 178,541
     - 1.08
   * - M5
     - 160,572
     - 155,278
     - 0.97
   * - M6
     - 244,364
     - 228,408
     - 0.93
   * - M7
     - 186,757
     - 175,744
     - 0.94
   * - V2 (cuts)
     - 187,044
     - 357,811
     - 1.91
   * - V3 (cuts)
     - 111,571
     - 167,499
     - 1.50

The route follows the guides' layers closely; it adds cuts on V2 and V3
(pin access) and moves M2 to M3. A fit of the extraction against the routed
lengths gives per-micron resistances close to the platform's (M3 31.4, M6
11.9 ohm), but capacitances above them on the upper layers (M7 0.210 fF/um
against 0.147, M5 0.204 against 0.172). The platform's values estimated
177.8 pF of wire on these nets where the extraction read 197.7 pF. On the
worst path's net ``_41124_`` (``_79705_/Y``), whose global route and route
had the same M6 and M7 lengths (38 and 111 um), the estimate read 24.5 fF and
the extraction 37.7 fF, and 63 cuts on V6 where the guides had 42.

Fit
---

``flow/top/fit_layer_rc.py`` fits, by least squares over the signal nets as
the OpenROAD flow's ``correlateRC`` does, each net's extracted resistance to
its global-route lengths and via counts, and its extracted capacitance to its
lengths. The fit is the committed ``flow/top/layer_rc.tcl`` (generated, with
its source in its header; ``make top-layer-rc`` writes a new one from a
build):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R
     - Platform C (fF/um)
     - Fitted C
   * - M2
     - 46.2
     - 36.2
     - 0.185
     - 0.140
   * - M3
     - 36.3
     - 36.7
     - 0.154
     - 0.161
   * - M4
     - 20.3
     - 25.7
     - 0.189
     - 0.215
   * - M5
     - 19.3
     - 21.0
     - 0.172
     - 0.216
   * - M6
     - 11.9
     - 12.4
     - 0.176
     - 0.173
   * - M7
     - 12.5
     - 13.3
     - 0.147
     - 0.234

Via resistance a cut (ohm), platform and fitted: V1 17.2 and 32.1, V2 17.2
and 15.5, V3 17.2 and 9.7, V4 11.8 and 11.4, V5 11.8 and 18.0, V6 8.2 and
10.0. The fitted values estimate 200.1 pF on these nets.

Estimate on the same database
-----------------------------

The same ``9_global_route.odb`` of the build of commit 29b4bf7, read in a
query session with the flow's constraints, at SS:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS
     - TNS
   * - Estimate, platform's layer RC (the stage's own figure)
     - -25.8 ps
     - -0.03 ns
   * - Estimate, fitted layer RC
     - -72.3 ps
     - -5.56 ns
   * - Route's extraction (``9_route.odb``, ``9_route.spef``)
     - -97.5 ps
     - -5.34 ns

With the fitted values the estimate names the same endpoint groups as the
extraction (``e1_lower_wins``, ``u_return_queue.pre_data``, ``e0_addr``,
``req_ready``, ``u_part3/cmd_compare``, the combiners' gate enables), most
within 10 to 30 ps of the extraction. The worst path's launch and capture
clock arrivals came within 5 ps of the extraction's (397.8 and 327.3 ps
against 402.7 and 324.9). What is left is mostly the 71-load net of
``place7961``: 48 ps of wire to ``_81691_/B`` estimated, 83 ps extracted, at
the same total capacitance, a difference of topology that per-layer values
cannot give.

The global-route stage now reads ``flow/top/layer_rc.tcl`` after the
platform's values (commit fc96646). Placement and the clock-tree stage keep
the platform's values.

Global route with the fitted values
===================================

``make top-global_route THREADS=8`` on a copy of the build directory of
commit 29b4bf7 (its ``8_cts.odb``, from the build of commit 1a3e239 with the
same inputs), commit fc96646, 9 minutes. The stage's own figures at SS, now
with the fitted values:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
   * - First route
     - -51.1 ps
     - -0.58 ns
   * - Setup repair's start (after ``repair_design`` and legalization)
     - -324.4 ps
     - -9.68 ns
   * - After setup and hold repair
     - -79.6 ps
     - -4.86 ns

``repair_design`` found 411 slew violations and 317 long wires (217 and 303
with the platform's values) and inserted 587 buffers in 476 nets. Hold at
the stage's end: +12.4 ps at SS, +7.6 ps at FF (margin 10 ps), no overflow.

Where setup repair stops
------------------------

A query session on the new ``9_global_route.odb`` (the fitted values):
of the 300 worst endpoints, 106 are ``ret_data``, 100 the return queue
macros' ``wdata_in`` and 77 ``u_return_queue.pre_data``, all from
``u_return_assembler.g_stage[4].stage_head`` through the prefix apply
adder (a chain of 14 ``OA211``/``OA31`` cells, 430 ps) and then one wire
north into the return queue: ``place6873`` (BUFx10) drives 43.3 fF to
``_76108_`` in 167 ps. The return assembler's 2,225 cells lie around
y = 60 um (from 5.9 to 212.8 um), the queue macros at y = 133 to 201 um
and ``ret_data`` around y = 179 um, so the assembler's last stage reaches
the queue over about 110 um in the same cycle as its adder. The
``e1_lower_wins`` paths, the worst of the route of 29b4bf7, meet here
(+21.4 ps on ``e1_lower_wins[7]``).

Diagnostic variants of the stage (the same database, copies of the build
directory, ``THREADS=3``, reports added after each step):

.. list-table::
   :header-rows: 1

   * - Variant
     - After ``repair_design``
     - After legalization
     - Stage's end
   * - The flow's stage
     - -51.1 ps
     - -324.4 ps
     - -79.6 ps (TNS -4.86 ns)
   * - ``repair_design`` again after the legalization, then legalized again
     - -51.1 ps; -190.4 ps after the second
     - -324.4 ps; -202.2 ps after the second
     - -80.2 ps (TNS -8.35 ns)

Legalization makes the -324.4 ps: on the worst path ``_80226_`` (AND4x1)
then drives 47.0 fF at 612 ps of slew to ``place7197``, a buffer of
``repair_design`` that legalization moved away in the spine, whose rows are
80% used. Setup repair mends those, and stops on the assembler-to-queue
wire either way. The next change is therefore the placement of the return
assembler's last stage against the return queue, ahead of the clock tree,
not more repair at global route.

Routed
======

``make top-route THREADS=10`` on that global route (commit fc96646): 1 h
10 min, peak 32.6 GB. Markers after each of the 16 iterations (0 to 15):
34,433, 9,658, 8,669, 1,427, 536, 413, 213, 132, 45, 37, 28, 10, 10, 1, 1,
1. The last one is an M3 spacing marker between ``req_compare[160]`` and
VSS at (109.55, 207.34) um, in the same crowded part of the spine (y 204 to
209 um, beside the north-edge request registers, rows full of hold buffers)
as the three markers of the route of 29b4bf7.

The route stage's own figures (``9_route.spef``), against those of the
route of 29b4bf7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route of 29b4bf7
     - Route of fc96646
   * - Global route's estimate at the stage's end, SS
     - -25.6 ps
     - -79.6 ps
   * - Extracted setup, SS
     - -97.5 ps (TNS -5.34 ns)
     - -76.2 ps (TNS -3.27 ns)
   * - Extracted hold, SS / FF
     - -7.7 / -0.8 ps
     - -2.4 / -9.2 ps
   * - Router markers
     - 3
     - 1

The estimate at global route now lies within 4 ps of the extraction. The
worst routed path is again ``e0_opcode[0]`` to ``e1_lower_wins[2]``
(launch clock at 415.9 ps, capture at 335.6 ps); the worst hold path is
``ret_ready`` into the return queue macro at FF.

A third variant, ``repair_design -max_wire_length 100`` (200 in the flow)
with setup repair's last gasp on, read -89.5 ps after ``repair_design``,
-181.5 ps after legalization and -147.4 ps at the stage's end (TNS
-17.5 ns): more buffers on long wires, more for legalization to move.

Marker repair
=============

``flow/top/route_fix.tcl``, a stage of its own on the routed database
(``9_route_fix``, ``make top-route-fix``, in ``make top-final``): every
signal net in a marker loses its wires and is routed again from its guides,
the other nets keeping theirs; markers that come back lead to a second round
in which the nets of every cell within 1 um of them are routed again too
(nets of more than 64 pins left out). A router that stops on a pin without
access point (``DRT-1231``) runs again with that pin's net unrouted as well
(``route_eco`` of ``flow/eco.tcl``).

On the route of commit 29b4bf7 (query run in a copy of its build, THREADS=6,
49 minutes, 31.5 GB): the first attempt stopped on
``u_regs.u_counters.atomics[17]$_SDFFE_PP0P_/SE`` (a scan-enable net that
kept its wires), the second routed; markers after its iterations 79, 17, 3,
2, 2, 1, 1, 1, 1 and 1 at the bound of 10: the short of ``net9607`` to VSS
came back at the same place, (109.46, 208.96) um, where seven hold buffers
and six XNOR2 cells stand within a micron.

On the route of commit fc96646 (``make top-final THREADS=10``, commit
c29c0ee): the one marker's net ``req_compare[160]`` was routed again, after
the same stop on the same SE pin; markers 30, 3, 2, 1, 1 and 0. The second
round found no marker. Setup and hold by the stage's extraction are those of
the route (-76.2 ps at SS, -9.2 ps at FF).

Sign-off
========

``signoff run signoff/tau_top.toml --record -j 12`` on the final databases
of this build (commit c29c0ee; the pending list of commit c29c0ee), with the
partition's sign-off run of the build of 1a3e239 in the same build folder::

    FAIL  electrical   7 of 14 items passed, 360 s
    OPEN  slack        39 of 42 items passed, 365 s
    FAIL  lvs          7 of 8 items passed, 489 s
    FAIL  routing      6 of 8 items passed, 1006 s
    OPEN  ir           0 of 2 items passed, 1078 s
    OPEN  clocks       14 of 16 items passed, 1687 s
    SIGNOFF FAIL tau_top (not signed off): 23 passed; failed: routing, lvs, electrical; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The failures of routing, LVS and electrical are all "nothing fails under the
pending row": the rows of the route of 29b4bf7 (markers, the short to VSS,
capacitance) had no miss left. The items:

.. list-table::
   :header-rows: 1

   * - Item
     - Top of 29b4bf7
     - Top of c29c0ee
   * - setup/func/SS
     - -97.5 ps, 245 endpoints, TNS -5.5 ns
     - -76.2 ps, 254 endpoints, TNS -3.37 ns (``e0_opcode[0]`` to ``e1_lower_wins[2]``)
   * - hold
     - -5.6 ps at SS, -0.1 ps at TT, FF met
     - -4.9 ps at FF, 1 endpoint (``ret_ready`` to ``u_return_queue.g_macro[0].u_queue.u_macro/wen_in``), SS and TT met
   * - slew (SS / TT / FF)
     - 505 / 133 / 92 pins
     - 415 / 123 / 98 pins, worst ``e1_operand[67]$_DFF_P_/D`` at 0.648 ns
   * - capacitance
     - 2 pins
     - none
   * - clock slew at TT
     - 61.1 ps, 10 pins
     - 61.5 ps, 5 pins (``u_return_assembler.g_stage[1].g_lanes.stage_lanes[309]``)
   * - routing, LVS
     - 3 markers, 1 short
     - clean
   * - DRC
     - pass
     - pass
   * - IR drop (``tool:`` row)
     - 4.17% / 4.49%
     - 4.17% / 4.49%
   * - power
     - 245.3 mW
     - 245.7 mW

The IR item, tried again with this run as the closing notes of the sign-off
command ask, reads what it read on the earlier builds.

With the four rows taken off (pending list of commit 00ac680), two runs side
by side on the same databases, ``-j 7`` each::

    SIGNOFF OPEN tau_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tau_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

(``--record`` and ``--release``), with the same items as above.

The project's checks on these exports
-------------------------------------

``make check-flat-timing`` with ``FLAT_TOP_OUT`` set to the first sign-off
run of this top and the partition's sign-off run of the build of 1a3e239::

    FLAT TIMING FAIL func ss: setup WNS -76.2 ps TNS -3402.9 ps, hold WNS 2.6 ps TNS 0.0 ps
    FLAT TIMING PASS func tt: setup WNS 70.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
    FLAT TIMING FAIL func ff: setup WNS 140.4 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -3.1 ps
    FLAT TIMING FAIL shift ss: setup WNS 451.9 ps TNS 0.0 ps, hold WNS -3.3 ps TNS -8.0 ps
    FLAT TIMING PASS shift tt: setup WNS 584.0 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
    FLAT TIMING FAIL shift ff: setup WNS 658.3 ps TNS 0.0 ps, hold WNS -7.5 ps TNS -7.5 ps

Model against flat timing at the partitions' 3,452 pins: setup within 38.1
ps (SS, ``u_part1/rsp_data[192]``), hold within 52.1 ps (SS,
``u_part1/rsp_data[102]``); no pin misses flat timing while passing the
model. On the build of 1a3e239 every mode and corner failed (hold -17.7 to
-23.7 ps, func SS setup -106.7 ps).

``make check-budgets`` on the same exports::

    func mode (constraints/bank_partition_func.sdc):
    BUDGET LOOSER input max: 5 ports, worst u_part1/scan_in[0], SDC 500.0 ps, top 675.2 ps
    BUDGET LOOSER output max: 46 ports, worst u_part0/rsp_data[26], SDC 500.0 ps, top 659.4 ps
    BUDGETS FAIL: 2 kinds of budget looser than the top gives
    shift mode (constraints/bank_partition_shift.sdc):
    BUDGETS PASS: 1726 port budgets, none looser than the top's

Not run on this build: ``make check-timing-model`` (it reads the partition,
which did not change), ``make check-top-ir`` and the scan, Vt and
four-state checks on the top's new final database.
