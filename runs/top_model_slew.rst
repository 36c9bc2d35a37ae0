=============================================
Top: a slew limit at the partition's inputs
=============================================

Cause
=====

The routed top of the build of commit 1a3e239 (``runs/build_1a3e239.rst``)
missed setup by 110.0 ps at SS. Its worst path ends at
``u_part3/cmd_compare[224]``: a broadcast register in the north band drives,
through a BUFx24 (``wire14923``), a 65.8 fF net of about 200 um (83 um of it
on M3) into the partition's pin, where the transition is 815 ps. The wire
takes 271 ps, and the partition's model, whose setup tables run over the
data pin's transition, asks 187 ps of setup time at that transition::

     2   69.4377    0.0214    0.0452    0.6520 v wire14923/Y (BUFx24_ASAP7_75t_SL)
                    0.8150    0.2709    0.9229 v u_part3/cmd_compare[224] (bank_partition)
    ...
                             -0.1869    0.8129   library setup time
                                       -0.1100   slack (VIOLATED)

The partition's timing model, written by ``write_timing_model``, has no
``max_transition`` on any pin, and the top's repair has no limit there to
keep. Counted on that routed top with the route stage's parasitics at SS
(a query session on ``9_route.odb`` and ``9_route.spef``):

.. list-table:: Partition input pins by transition at SS
   :header-rows: 1

   * - Over
     - 100 ps
     - 150 ps
     - 200 ps
     - 320 ps
   * - Pins (of 2,464 partition inputs, 616 a copy with the clock)
     - 1,766
     - 1,277
     - 991
     - 675

The worst is ``u_part3/cmd_row[24]`` at 897.8 ps. Inside the partition each
input drives a cell of the kit, whose libraries allow 320 ps at every corner
(``default_max_transition``), and sign-off reads only the model at the top,
so these misses appeared only in flat timing (the partitions' input buffers
over their limit in ``make check-flat-timing``).

Fix
===

``flow/model_limits.tcl`` adds ``max_transition : 320`` to every input pin
of a partition model. ``make partition-views PARTITION_VIEW_INPUT_SLEW=320``
runs it on each hand-off model after it is written; the top reads those
models from its clock-tree stage on, and sign-off reads them at the top. It
is off by default, since no routed top with it has been signed off yet (runs
below). The runs used a version that the view script called directly, with
the same function and the same models (byte for byte at SS).

Runs
====

The limit in the abstract as well
---------------------------------

A first version also gave the abstract's models (``flow/top/abstract.tcl``),
which the top reads up to placement, the same limit, and the top was run
again from its floorplan in a copy of the build directory (``THREADS=6``,
with the global-route change below). Placement's repair then found 78 slew
violations where it had found 91, and put in 123 buffers where it had put
395: with placement's estimates few partition inputs come near the limit.
But the global placement had moved, and the global route ended with 98
tracks of overflow (64 on M6) where it had ended with none, at -291.1 ps
(TNS -15.3 ns) before repair against -130.3 ps; after setup repair over
every endpoint it was still at -213.8 ps with 402 endpoints failing. The run
was stopped there, and the abstract keeps no limit.

That run also showed that the top's power-grid, global-placement, scan-chain
and placement stages did not depend on the abstract's models, which each of
them reads: the first attempt went from the floorplan straight to the clock
tree on the old placement. ``flow/top.mk`` now lists the models for each of
them (commit 45e415a).

Global route on the clock-tree database of commit 1a3e239
---------------------------------------------------------

The global-route stage, with setup repair over every failing endpoint
(``-repair_tns 100``, where it had repaired the worst endpoint only), on a
copy of the build of commit 1a3e239's ``8_cts.odb`` with the limited models
(a scratch folder and a copy of ``flow/top/global_route.tcl`` with that one
change, ``THREADS=4``), against the same stage of that build
(``9_global_route.log`` of each):

.. list-table::
   :header-rows: 1

   * - Step
     - Build of 1a3e239
     - Limited models, every endpoint
   * - After the route
     - -130.3 ps (TNS -3.3 ns), no overflow
     - the same
   * - ``repair_design``
     - 232 slew violations, 507 buffers in 435 nets
     - 461 slew violations, 862 buffers in 533 nets
   * - Setup repair
     - -63.5 ps (worst endpoint only)
     - -50.0 ps, 8 endpoints left of 193 (36 buffers, 438 cells resized)
   * - Hold repair (``RSZ-0064`` in both)
     - 20 buffers, -20.5 ps
     - 23 buffers, -10.5 ps (queue macro 1's ``wdata_in[33]``)
   * - End of stage
     - -63.1 ps (TNS -3.2 ns), hold -20.5 ps
     - -50.0 ps (TNS -1.4 ns), hold -10.5 ps; no overflow

Routed
~~~~~~

That global-route database was routed by the route stage's script in the
scratch folder (``DROUTE_END_ITER=15``, ``THREADS=10``): 34,423 markers after
the first iteration, 0 after nine (1 h 1 min, peak 31.3 GB). The route
stage's own extracted figures, against the build of 1a3e239's (which read
-109.99 ps where sign-off read -110.0 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 1a3e239 (``9_route``)
     - Limited models at global route, routed
   * - Setup at SS
     - -109.99 ps (TNS -6,968 ps)
     - -88.15 ps (TNS -3,627 ps), worst ``u_part3/cmd_compare[237]``
   * - Hold at SS / FF
     - -20.36 / -24.04 ps
     - -4.02 / -10.98 ps
   * - Partition inputs over 320 / 200 / 100 ps at SS
     - 675 / 991 / 1,766
     - 259 / 469 / 1,206
   * - Slew violations at SS (partition inputs counted only with the limit)
     - 525
     - 606 (259 of them partition inputs)

This top was not signed off: it is not what the flow builds, since the flow's
clock-tree stage would read the limited models too (the next run).

The clock-tree stage on the limited models
------------------------------------------

The flow's own order, in a copy of the build directory of commit 1a3e239
(``THREADS=6``): the hand-off models made again with the limit, then the
top's clock-tree and global-route stages (the latter with setup repair over
every endpoint). The clock-tree stage's ``repair_design`` now found 446 slew
violations where it had found 109, and put in 832 buffers in 444 nets where
it had put 203 in 123. The tree itself came out the same (1,285 clock gates,
310 tree buffers, 174 delay buffers).

.. list-table:: Global-route stage (``9_global_route.log``)
   :header-rows: 1

   * - Step
     - Build of 1a3e239
     - Limited models from the clock tree on
   * - After the route
     - -130.3 ps (TNS -3.3 ns)
     - -155.3 ps (TNS -9.7 ns)
   * - ``repair_design``
     - 232 slew violations, 507 buffers
     - 281 slew violations, 455 buffers
   * - Setup repair
     - -63.5 ps (worst endpoint only)
     - -135.7 ps, 324 endpoints left of 368
   * - Hold repair
     - 20 buffers (``RSZ-0064``)
     - 314 buffers, met by its estimate
   * - End of stage
     - -63.1 ps (TNS -3.2 ns), hold -20.5 ps
     - -107.2 ps (TNS -11.3 ns), hold -10.7 ps

This run was not routed. The limit helps where the tree and its repair are
as before (the scratch run above) and costs where the clock-tree stage
repairs against it. In both stages the cost comes with the buffers that
``repair_design`` adds: the spine's rows are 80% used at global route
(``report_design_area``), and the legalizations after repair move cells up
to 83 to 110 um (the ECO's legalization moved a repair buffer 83.2 um,
``runs/top_eco.rst``), so a buffer put on a long wire may land far from it.
That is not traced further here.

Repair's buffers that legalization moves away
---------------------------------------------

Of the 539 buffers that the global-route stage of the build of 1a3e239 added
(a query on its ``8_cts.odb`` and ``9_global_route.odb``), 131 stand more
than 5 um outside the box of their driver and loads after legalization, 72
of them more than 20 um, up to 62.5 um (``wire15308``, a BUFx16f). A buffer
there takes its net out and back.

A scratch copy of the stage on the same clock-tree database, without the
input slew limit and with setup repair on the worst endpoint as in the
flow, took off the buffers that ``repair_design`` had put in and
legalization had left more than 5 um outside their nets' box, and then routed
globally again whole instead of incrementally (``THREADS=2``):

.. list-table::
   :header-rows: 1

   * - Step
     - Build of 1a3e239
     - Far buffers taken off
   * - After the route
     - -130.3 ps (TNS -3.3 ns)
     - the same
   * - ``repair_design`` and legalization, placement parasitics
     - \-
     - -101.4 ps; 507 buffers, 131 of them more than 5 um outside their
       nets' box, taken off (``RSZ-0026``)
   * - After the route that follows
     - -271.4 ps (incremental route)
     - -83.9 ps (TNS -8.7 ns, route made again whole)
   * - Setup repair (worst endpoint only)
     - -63.5 ps
     - -49.0 ps (201 endpoints still failing by its count)
   * - Hold repair (``RSZ-0064`` in both)
     - 20 buffers, -20.5 ps
     - 3 buffers
   * - End of stage
     - -63.1 ps (TNS -3.2 ns), hold -20.5 ps; no overflow
     - -49.0 ps (TNS -3.4 ns), hold -4.7 ps; no overflow

The loss over ``repair_design`` at global route (141 ps in the build of
1a3e239, its cause not traced until now) is gone: the far buffers, or the
incremental route after them, cost it. This run changes both and does not
tell them apart. The buffers taken off leave their nets' slew as it was
before ``repair_design``.

That database was then routed by the route stage's script in the scratch
folder (``DROUTE_END_ITER=15``, ``THREADS=10``; 34,075 markers after the
first iteration, 0 after ten, 54 min, peak 31.3 GB). The route stage's own
extracted figures, and a query session on its database at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 1a3e239 (``9_route``)
     - Far buffers taken off, routed
   * - Setup at SS
     - -109.99 ps (TNS -6,968 ps)
     - -82.40 ps (TNS -8,118 ps), worst ``ret_ready`` into
       ``u_return_queue.pre_data[204]``
   * - Hold at SS / FF
     - -20.36 / -24.04 ps
     - -19.19 / -9.84 ps
   * - Partition inputs over 320 ps at SS
     - 675
     - 676
   * - Slew / capacitance violations at SS (partition inputs not counted)
     - 525 / 2
     - 591 / 3

Worst slack is better by 27.6 ps, total negative slack worse by 1.2 ns, and
the slew violations stand as before, since the buffers taken off leave their
nets unrepaired. It was not signed off. Taking off far buffers this way,
with the input slew limit and setup repair over every endpoint, and placing
repair's long-wire buffers where rows are near their nets, is the next
change to try in the flow's global-route stage.
