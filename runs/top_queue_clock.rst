Top: queue macro clocks at the channel's ends, registers held in legalization
=============================================================================

Two changes to the top's flow of commit 1a3e239, judged at the clock tree and
global route of the top built from an empty build directory (the partition
and the top's synthesis of commit 57a6198, whose files for those stages equal
1a3e239's; the top from its floorplan on with 1a3e239's flow; partition views
of that partition, which signs off with SIGNOFF PASS).

The south queue macro pair flipped
----------------------------------

The four register-file macros stand in two pairs north of the spine's
centre; each pair faces a 5 um pin-access channel without rows, and the
master has all its pins on one edge, its clock and enable pins at its north
end (wclk at 31.68 um of 33.6 um). Both pairs had their clock pins at the
north end, so the south pair's lay mid-channel, about 33 um from either open
end. On the scratch clock tree of 9f4a62d's flow, ``clkbuf_queue_1`` (for
``g_macro[2]``, pins at x 127.568 um) was legalized to x 115.776 um, on the
macro's far side; in the top of commit 4bd1a0a the global route of that net
ran 56 um round the macro and gave 237 ps of wire delay at the macro's clock
pin (``top_route_grid.rst``).

``flow/top/floorplan.tcl`` now flips the south pair north to south (R180 and
MX), two rows below the north pair, since ``place_macro``'s shift onto the
tracks made the flipped copy overlap the north pair when they abutted
(MPL-0041). Clock pins and buffers after the clock-tree stage, and each
clock net's global route:

.. list-table::
   :header-rows: 1

   * - Macro, orientation
     - Clock pins
     - Clock buffer
     - Route guides, bounding box
   * - ``g_macro[0]``, MY
     - (127.568, 198.96) um
     - ``clkbuf_queue_3`` at (127.764, 201.96) um
     - 5, 1.7 x 3.4 um
   * - ``g_macro[1]``, R0
     - (132.57, 198.96) um
     - ``clkbuf_queue_2`` at (132.57, 201.96) um
     - 10, 1.1 x 3.4 um
   * - ``g_macro[2]``, R180
     - (127.568, 135.072) um
     - ``clkbuf_queue_1`` at (127.602, 131.76) um
     - 5, 1.7 x 3.4 um
   * - ``g_macro[3]``, MX
     - (132.57, 135.072) um
     - ``clkbuf_queue_0`` at (132.57, 131.76) um
     - 7, 1.1 x 3.4 um

The tree balanced the macros' clock pins to 376.4 to 402.3 ps at SS (mean
388.7 ps), against 358.9 to 398.6 ps for the registers (``8_cts.log``,
FLW-0085).

Registers held in repair's legalizations
----------------------------------------

``flow/top/legalize.tcl`` notes each register's cell before a repair, and the
legalizations after repair at the clock-tree and global-route stages hold every
register that the repair did not resize. A first version held every
register, resized or not: on a scratch clock tree the resized registers then
overlapped their neighbours and the stage stopped (DPL-0033), so a resized
register stays free. On this top (FLW-0142):

.. list-table::
   :header-rows: 1

   * - Legalization
     - Registers held
   * - clock tree, after repair
     - 11,862 of 13,288
   * - global route, after repair_design
     - 11,984 of 13,288
   * - global route, after setup and hold repair
     - 11,964 of 13,288

Global route with repair
------------------------

Setup at SS and hold by the repair's own estimate, with global-route
parasitics (``9_global_route.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - After the route (no overflow on any layer)
     - -130.3 ps (TNS -3.3 ns)
     - -37.0 ps
   * - After repair_design (507 buffers in 435 nets, 87 resized) and legalization
     - -271.4 ps
     - \-
   * - After setup repair (worst endpoint only, 957 Vt swaps)
     - -63.5 ps, ``ret_data[176]``
     - \-
   * - After hold repair (20 buffers, RSZ-0064: not all repaired), legalization and route
     - -63.1 ps (TNS -3.2 ns)
     - -20.5 ps, queue macro 0's ``wen_in``

The top of commit 4bd1a0a reached -92.8 ps and -221.6 ps of hold at the same
step. The step over repair_design still loses 141 ps with the registers
held, so the loss of that step does not come from registers moving; its
cause was not traced here (a later run, ``top_model_slew.rst``, section
"Repair's buffers that legalization moves away", finds 131 of repair's
buffers left more than 5 um outside their nets' box).

The same stage without repair_design, on a copy of this top's clock-tree
database (a scratch copy of the stage script, 4 threads): setup repair took
the route's -130.3 ps to -89.2 ps, and after hold repair (21 buffers) and
legalization it ended at -92.2 ps (TNS -1.6 ns) and hold -19.1 ps
(``g_macro[1]``'s ``wdata_in[33]``). With repair_design the stage ends 29 ps
better in WNS and 1.6 ns worse in TNS; the flow keeps it.
