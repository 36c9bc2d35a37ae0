=====================================================
Top: resistance-aware layers at global route
=====================================================

Cause
=====

The routed top of the build of commit 1a3e239 (``runs/build_1a3e239.rst``)
missed setup by 110.0 ps at SS; its worst path took 271 ps in one wire from
a BUFx24 into ``u_part3/cmd_compare[224]``, about 200 um of which 83 um lay
on M3 (``runs/top_model_slew.rst``). The kit's wire resistance a micron
(the platform's ``setRC.tcl``, read by the flow) is 36.3 ohm on M3, 20.3 on
M4, 19.3 on M5, 11.9 on M6 and 12.5 on M7: a long wire on M3 has three times
the resistance of one on M6. The top's global route assigned layers by
congestion alone; at that build's first route M6 was 25.9% and M7 15.3%
used, against 54.5% on M3.

OpenROAD's ``global_route -resistance_aware`` assigns the layers of the
most critical nets (``-critical_nets_percentage``) by their resistance. It
had never been used in the flow.

Counted over the guides of every net into a partition input (a query
session on each ``9_global_route.odb``), the route moved up:

.. list-table:: Guide length of the partitions' input nets by layer (um)
   :header-rows: 1

   * - Global route
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Build of 1a3e239
     - 68,126
     - 101,479
     - 99,281
     - 88,543
     - 101,535
   * - Resistance-aware, 20% critical (run 2 below)
     - 51,888
     - 79,085
     - 94,024
     - 126,246
     - 130,588

Runs at global route
====================

Each run is the global-route stage, with a variant of
``flow/top/global_route.tcl``, on a copy of the build directory of commit
1a3e239 (the same ``8_cts.odb``, run by make, ``THREADS=3``), four side by
side. All four give the first route ``-resistance_aware
-critical_nets_percentage 20``; they differ in setup repair (the worst
endpoint only, or every failing endpoint: ``-repair_tns 100``), in taking
off repair's buffers that legalization leaves more than 5 um outside their
nets' box (and then routing again whole), and in a 320 ps slew limit on the
partition's inputs read at this stage only. Figures are each stage's own, at
SS with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - After the first route
     - After ``repair_design``
     - End of stage, setup
     - End of stage, hold
     - Overflow
   * - Build of 1a3e239 (no resistance-aware layers, worst endpoint)
     - -130.3 ps (TNS -3.3 ns)
     - -271.4 ps
     - -63.1 ps (TNS -3.2 ns)
     - -20.5 ps
     - 0
   * - 1: worst endpoint
     - -28.4 ps (TNS -0.93 ns)
     - -68.6 ps
     - -32.0 ps (TNS -0.18 ns)
     - -1.7 ps
     - 0
   * - 2: every endpoint
     - the same
     - the same
     - -25.6 ps (TNS -0.03 ns), 2 endpoints
     - -3.2 ps
     - 0
   * - 3: every endpoint, far buffers off
     - the same
     - 105 of 466 buffers taken off
     - -25.2 ps (TNS -0.03 ns)
     - -3.5 ps
     - 0
   * - 4: as 3, with the slew limit
     - the same
     - 842 buffers, 111 taken off
     - -139.6 ps (TNS -1.4 ns)
     - 0.0 ps
     - 3 tracks

In run 3 the route made again after the buffers were taken off left 1,001
warnings of a pin without a route (``EST-0026``), which runs 1 and 2 do not
have; its figures match run 2's. Run 4's setup repair ended at -64.0 ps, and
hold repair and the last legalization took it to -139.6 ps; the slew limit
stays out of the stage.

Run 2 is now the flow's stage (``flow/top/global_route.tcl``): resistance-
aware layers for the 20% most critical nets and setup repair over every
failing endpoint. The settings for far buffers and for a slew limit at this
stage stay in the script, off. The worst endpoints after it:
``req_ready`` (-25.8 ps, from the ``tile_wr_valid`` port through 12 levels
of logic, the register clocked 60 ps before the port's reference) and
``u_return_queue.pre_data[63]`` (-2.5 ps); every other endpoint meets. The
worst partition input, ``u_part3/cmd_compare[218]``, meets by 6.4 ps with
239 ps of wire delay and 719 ps of transition at the pin. Hold misses are on
the queue macros' ``wen_in`` (-3.2 ps, 50 ps of hold asked by the macro).

A fifth run, resistance-aware layers for the 50% most critical nets and
setup repair over every endpoint, read -29.0 ps after the first route (no
better than 20%) and ended the stage at -134.1 ps; the flow keeps 20%.

Routed
======

The flow's route stage on run 2's database (``make top-route THREADS=10``,
in the same build directory): 32,414 markers after the first iteration,
3 after the fifteenth, where ``TOP_DROUTE_END_ITER`` stops it (1 h 6 min,
peak 32.7 GB); the build of 1a3e239 reached 0. The three are on M3 against
the supply rails in the spine: two metal-spacing markers (``net14707`` and
``net8726`` against VDD and VSS) and one short (``net9607`` to VSS at
x 109.46, y 208.96 um). The route stage's own extracted figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 1a3e239
     - Resistance-aware global route
   * - Setup at SS
     - -109.99 ps (TNS -6,968 ps)
     - -97.46 ps (TNS -5,338 ps), worst ``e1_lower_wins[19]``
   * - Setup at FF
     - met
     - +93.8 ps
   * - Hold at SS / FF
     - -20.36 / -24.04 ps
     - -7.69 / -0.80 ps
   * - Router markers
     - 0
     - 3

Global route against the routed top
-----------------------------------

The stage ended at -25.6 ps and the route at -97.5 ps: a loss of 72 ps,
where the build of 1a3e239 lost 47 ps (-63.1 to -110.0 ps). The worst
routed path, from ``e0_opcode[1]`` to ``e1_lower_wins[19]``, read with
global-route parasitics and with the route's extraction (query sessions on
``9_global_route.odb`` and on ``9_route.odb`` with ``9_route.spef``), has the
same cells and placement:

.. list-table::
   :header-rows: 1

   * - Item
     - Global route
     - Routed
   * - Launch clock
     - 370.5 ps
     - 402.7 ps
   * - Capture clock
     - 304.3 ps
     - 324.9 ps
   * - ``_79705_/Y`` net: load, wire delay
     - 28.6 fF, 39.1 ps
     - 41.9 fF, 67.6 ps
   * - ``place7961/Y`` net (71 loads): load, wire delay
     - 77.7 fF, 38.0 ps
     - 78.9 fF, 74.6 ps
   * - Arrival at the endpoint
     - 1,187.5 ps
     - 1,305.0 ps
   * - Slack
     - +0.9 ps
     - -97.5 ps

With almost the same load, the 71-load net's wire delay doubles: the
global-route estimate, made with the platform's per-layer resistance and
capacitance (``setRC.tcl``), is short of the extraction (the platform's
``rcx_patterns.rules``) in resistance, and the clock's routed insertion is
20 to 32 ps longer than its estimate. Repair at global route therefore
stops at paths that the route then misses. Not yet run: per-layer
resistance and capacitance fitted to this route's extraction (the RC correlation of
OpenROAD-flow-scripts, its ``correlateRC.py``) for the estimates of the placement, clock-tree
and global-route stages, so that repair sees the routed delays.

Sign-off
========

``make top-final-db top-antennas top-gds top-views THREADS=12`` on that
routed top (antenna check: 0 violations), then ``signoff run
signoff/tau_top.toml`` with ``--record`` and with ``--release`` (``-j 7``
each, side by side). The first two runs, on the pending list of commit
beaa5ce, read SIGNOFF FAIL (``--record``: 23 passed; failed: routing, lvs,
slack, clocks, levels; open: electrical). Besides this build's misses they
failed on the rows for output setup, port skew and IR drop, under which
nothing failed in those runs, and on levels, since the partition's own sign-off
run was not in the copied build folder (it was copied in from the build of
1a3e239, where it judged the same GDS). The figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Build of 1a3e239
     - Build of 29b4bf7
   * - Setup at SS
     - -110.0 ps, 347 endpoints, TNS -9.2 ns
     - -97.5 ps, 245 endpoints, TNS -5.5 ns
   * - Output setup
     - -12.2 ps
     - met
   * - Hold
     - -10.8 ps at FF, -5.5 ps at SS
     - met at FF; -5.6 ps at SS, -0.1 ps at TT (``ft_in[96]``)
   * - Slew / capacitance
     - 525 pins at SS / 2 pins
     - 505 pins at SS / 2 pins
   * - Clock slew at TT
     - 56.3 ps
     - 61.1 ps (10 of 12,003 clock pins)
   * - Port skew
     - 48.4 ps
     - met
   * - IR drop (sign-off)
     - 4.17% VDD, 4.49% VSS
     - 4.17% VDD, 4.49% VSS (1.41% and 1.79% in the first runs, without
       the partition's power; see below)
   * - Routing, DRC, LVS
     - clean
     - 3 router markers on M3 (one a short to VSS); DRC passes; LVS finds
       the short

The first runs' IR drop, 1.41% and 1.79%, is not this top's: those runs
had no partition sign-off run in the build folder, and the command's power
for the top then came to 0.072 W on VDD where the later runs, with the
partition's run copied in, read 0.245 W and 4.17% and 4.49%, the figures of
the build of 1a3e239 (which read the same again with signoff 1.6d, run alone
on that build). The ir item passed in the first runs without the
partition's power, where it should have failed; the item stays a ``tool:``
row. The clock slew rose on the same clock-tree database, with the
clock nets routed again; it has not been traced.

The runs made again on the pending list of commit 97b6d72 (``-j 7`` each,
with the partition's sign-off runs copied in) read SIGNOFF FAIL with
``--record`` (23 passed; failed: ir, only because that list had dropped the
IR row; open: routing, lvs, slack, clocks, electrical; levels passes) and
with ``--release`` (23 passed; failed: routing, ir, lvs, slack, clocks,
electrical, record, the last since ``runs/signoff.csv`` still held the first
run's power, 71.8 mW, against 245.3 mW).

On the pending list of commit 1dc8189 (the IR row back, the record's power
corrected; ``-j 5`` each, side by side with CI in a fresh clone): SIGNOFF
OPEN with ``--record`` (23 passed; open: routing, ir, lvs, slack, clocks,
electrical) and SIGNOFF FAIL with ``--release`` (24 passed; failed: routing,
ir, lvs, slack, clocks, electrical).
