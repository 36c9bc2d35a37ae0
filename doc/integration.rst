================================
Arrowroot-TAU integration notes
================================

Arrowroot-TAU is handed to chip integration as one hard block, ``tau_top``,
with four copies of the hardened ``bank_partition`` inside. It is placed once
in each of the ten shader cores. Its request and return ports face the shader
core on the north edge, the tile port and the registers face the tile
writeback engine and the fabric on the south edge, and the texture unit's
return bus crosses it from west to east. The die is 260.172 x 216.810 um, and
its outline is fixed with the RTL freeze (commit 8b59ff0).

The block is not signed off. Unless a table says otherwise, every figure here
comes from the clean build of commit 5a7b66a: ``make signoff`` in a fresh
clone, the sign-off command's run at each level, and the project's own checks,
as recorded in the run record "Sign-off: the first runs", section "Sign-off
from a clean checkout". Figures marked "this hand-off" were measured on that
build's databases and exports with the scripts of this commit. The release
notes list every known miss.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 18 36

   * - Clock
     - Functional
     - Shift
     - Uncertainty
     - Pin
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps setup, 8 ps hold
     - north edge, M7, x = 130.064 um (the die centre is at 130.086 um)
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps setup, 8 ps hold
     - south edge, M7, x = 130.064 um

The two clocks are asynchronous to each other, and the block synchronizes
everything that crosses between them. The chip supplies both clocks directly,
the block divides neither, and every port is timed to the clock it belongs
to. Timing sign-off is at SS (0.63 V, 100 C) with 5% OCV, and hold is also
checked at FF.

Each partition builds its own tree from its clock pin, and the top's tree
drives each partition's clock pin through a buffer of its own
(``clkbuf_partition_u_part0`` and so on) from a leaf of the spine's tree.
``fab_clk`` drives the fabric half of the register block through a tree of
nine buffers. The placer put them in the south band at x = 204 to 251 um,
below the south-east partition and 70 to 120 um east of the AHB pins. The
register handshake between the domains assumes that three core_clk periods
plus a synchronizer's clock-to-output and setup are shorter than two fab_clk
periods, which holds for a core_clk period below about 1.6 ns.

.. list-table:: Clock trees of the build of commit 1a3e239 (sign-off clocks check)
   :header-rows: 1
   :widths: 26 26 14 14 20

   * - Level and clock
     - Mean arrival of the port registers from the clock pin at SS, TT, FF
     - Skew (sign-off figure)
     - Port skew at SS
     - Limit missed
   * - ``bank_partition``, ``core_clk``
     - 235.4, 177.5, 145.2 ps
     - 92.0 ps
     - 37.6 ps
     - none (clock slew 58.9 ps at TT, at most 60 ps)
   * - ``tau_top``, ``core_clk``
     - 390.4, 305.4 ps at SS and TT
     - 78.0 ps
     - 48.4 ps
     - port skew at SS (at most 45.5 ps; 39.8 ps at TT, 35.3 ps at FF);
       clock slew 56.3 ps at TT
   * - ``tau_top``, ``fab_clk``
     - 106.6, 78.6 ps at SS and TT
     - \-
     - 4.6 ps
     - none

The top's port registers are clocked about 390 ps after the clock port at SS.
An integrator who budgets the block's ports should take the port skew above
into account until it is mended.

Resets
======

Both resets are active low, and each can be asserted without the other.

``rst_core_n`` can be asserted at any time without regard to ``core_clk``.
The block releases it through a two-flop synchronizer, so it carries no
timing budget in the functional mode. ``core_clk`` must run while the reset is
asserted, because the core registers reset synchronously at its edges.
``rst_fab_n`` is the fabric's bus reset. The fabric must release it
synchronously to ``fab_clk``, it is timed like an AHB input (1.25 ns), and it
must be held low for at least one fab_clk edge.

.. list-table:: What each reset alone does at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone
     - Fabric reset alone
   * - ``req_ready``, ``tile_wr_ready``, ``tile_rd_ready``
     - low from the first core_clk edge in reset. A transfer offered at that
       edge still sees ready high and is taken and dropped. Ready rises at the
       third core_clk edge after ``rst_core_n`` rises (the fourth if the rise
       falls within the reset synchronizer's recovery or removal window of an
       edge), and a transfer in that first cycle is taken.
     - unaffected, core traffic carries on
   * - ``ret_valid``, ``tile_rsp_valid``
     - low from the first core_clk edge in reset, without a transfer. Every
       accepted and unreturned half-wave, unfinished tile access, and return
       or tile response held in the block is dropped. A return taken at that
       edge is delivered.
     - unaffected
   * - AHB slave
     - keeps running. STATUS.CORE_RESET rises two to three fab_clk cycles
       later, core-domain reads then return 0 and writes are dropped, and an
       access already waiting ends by the fifth fab_clk edge after
       ``rst_core_n`` falls (the sixth if a synchronizer resolves late).
     - ``ahb_hreadyout`` high and ``ahb_hrdata`` 0 from the first fab_clk
       edge in reset, and no transfer is taken. CTRL returns to 0x00000001.
       ``ahb_hreadyout`` is high in the first cycle after the release, and a
       transfer there is taken.
   * - ``ft_out``
     - ``ft_in`` two core_clk cycles later, as always (no reset)
     - same
   * - bank contents
     - kept, except that a word under an operation or tile write in flight
       holds either its old or its new value
     - kept

The interface document (sections "Registers in reset" and "Conflicts and
order") gives the register values and the counters' behaviour. The bench's
``reset_core`` and ``reset_fab`` runs apply each reset alone in mid-traffic
and offer a transfer in the first cycle after it, and both pass in the sign-off
runs on RTL and on the final netlists.

Ports, pins and budgets
=======================

Budgets are external delays in the functional mode, on both inputs and
outputs. The pin order page gives every pin with its side, layer and
position (`Pin order <pin_order.html>`_, generated by ``make pin-order`` from
the final DEFs). The north and south pins lie within the spine's stretch of
the edge (x = 90.774 to 169.398 um), alternating between M5 and M7. The
feedthrough pins are on M6 at mid-height of the west and east edges, across
the channel between the partition rows (y = 104.49 to 112.35 um).

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 9 14 34

   * - Interface
     - Edge
     - Pins
     - Layers
     - Clock
     - Budget
     - Extent along the edge (um)
   * - request
     - north
     - 632
     - M5, M7
     - core_clk
     - 410 ps
     - x 95.376 to 129.948
   * - ``rst_core_n``, ``core_clk``
     - north
     - 2
     - M5, M7
     -
     -
     - x 130.044, 130.064
   * - return
     - north
     - 276
     - M5, M7
     - core_clk
     - 410 ps
     - x 130.140 to 145.212
   * - tile response
     - south
     - 258
     - M5, M7
     - core_clk
     - 365 ps
     - x 100.668 to 114.780
   * - tile read
     - south
     - 11
     - M5, M7
     - core_clk
     - 365 ps
     - x 114.832 to 115.356
   * - tile write
     - south
     - 267
     - M5, M7
     - core_clk
     - 365 ps
     - x 115.452 to 130.044
   * - ``fab_clk``, ``rst_fab_n``
     - south
     - 2
     - M7, M5
     - fab_clk
     - 1.25 ns (reset)
     - x 130.064, 130.140
   * - AHB
     - south
     - 86
     - M5, M7
     - fab_clk
     - 1.25 ns
     - x 130.192 to 134.844
   * - scan
     - south
     - 62
     - M5, M7
     - both
     - shift mode
     - x 134.928 to 138.256
   * - ``ft_in``
     - west
     - 288
     - M6
     - core_clk
     - 455 ps
     - y 90.000 to 126.736
   * - ``ft_out``
     - east
     - 288
     - M6
     - core_clk
     - 455 ps
     - y 90.000 to 126.736

The north edge has 910 pins in 49.8 um and the south edge 686 pins in 37.6
um. The supply pins of ``tau_top`` are its M8 and M9 mesh (see Power).

Each partition has its 865 signal pins on M4 along its own east edge
(y = 9.660 to 92.604 um in the partition's frame) and its supply pins on M5.
The copies are mirrored so that their pin edges face the spine.

.. list-table:: Partition copies
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Copy
     - Banks
     - Place
     - Orientation
     - Origin (um)
   * - ``u_part0``
     - 0 to 3
     - south-west
     - N
     - 0, 10.8
   * - ``u_part1``
     - 4 to 7
     - north-west
     - FS
     - 0, 112.35
   * - ``u_part2``
     - 8 to 11
     - south-east
     - FN
     - 169.398, 10.8
   * - ``u_part3``
     - 12 to 15
     - north-east
     - S
     - 169.398, 112.35

Feedthrough
===========

The texture unit's 288-bit return bus enters on ``ft_in`` and leaves on
``ft_out`` exactly two core_clk cycles later. The bus owner fixes both flop
stages, and both live in the top without reset: the first stage is
``u_feedthrough.stage1`` and the second is the ``ft_out`` output register.
Each side has 455 ps outside the block for its far neighbour. The wires run
from the west edge over the western partitions to the spine, and from the
spine over the eastern partitions to the east edge, on M6 and M7.

.. list-table:: Worst slack of the feedthrough paths (top sign-off, functional mode)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - SS
     - TT
     - FF
   * - ``ft_in`` to the first stage, setup
     - +43.6 ps
     - +91.5 ps
     - +121.2 ps
   * - first stage to ``ft_out`` register, setup
     - +647.7 ps
     - +723.8 ps
     - +763.5 ps
   * - ``ft_out`` register to ``ft_out``, setup
     - -23.5 ps
     - +124.0 ps
     - +203.4 ps
   * - both stages, hold (scan inputs included)
     - +4.0 ps
     - +14.7 ps
     - +7.6 ps
   * - ``ft_out`` register to ``ft_out``, hold
     - +137.9 ps
     - +87.9 ps
     - +61.1 ps

Both stages are placed in the spine at mid-height (x = 94 to 166 um, y = 90
to 127 um). The output miss at SS is in the output path of ``ft_out[232]``:
from the register, a BUFx3 and then an INVx1 drive the wire to the east edge,
and that inverter (184 ps) and the wire (113 ps) take most of the 455 ps left
inside. It is one of the top's open output items. The figures are from the
endpoint tables of the top's sign-off run (the path itself from an sta
session on that run's export, this hand-off), and flat timing gives the same
paths, since both stages are in the top.

Power
=====

The block has one supply pair and no power domains. The partitions have M1
and M2 rails and M5 straps, with their supply pins on M5. The top adds an M8
and M9 mesh over the whole die, a VDD and a VSS strap 1.6 um wide in every
5.4 um on each layer (``flow/top/setup.tcl``), with stacked vias onto the
partitions' M5 straps and onto the top's own M5 straps in the spine and the
bands. The supply comes from bumps at 50 um pitch for
each net. The 20 VDD bumps stand at x = 25, 75 ... 225 um and y = 33.4, 83.4
... 183.4 um, and the 25 VSS bumps at x = 50, 100 ... 250 um and y = 8.4,
58.4 ... 208.4 um. Each bump is a 16 um pad on the M9 mesh that feeds every
strap of its net within 8 um of its centre, at the centre and 6 um above and
below it, which gives the analysis 84 VDD and 120 VSS source points.

The static IR drop is at most 3% per rail, of which the top takes 2% from the
bumps to the partitions' pins and each partition 1% inside itself. The
analysis runs at TT (0.7 V) with the power of the testbench's workload run,
and the register file's power is what its Liberty file and the 2.5 mW per
macro of the limits give. Both are estimates.

.. list-table:: Static IR drop, build of commit 1a3e239
   :header-rows: 1
   :widths: 18 10 18 14 40

   * - Level
     - Net
     - Worst drop
     - Limit
     - Power analysed, worst place
   * - ``bank_partition``
     - VDD
     - 0.66% (4.60 mV)
     - 1%
     - 43.37 mW, fed at its 17 M5 pin shapes, at ``clkbuf_macro_u_bank0``
       (sign-off ir check)
   * - ``bank_partition``
     - VSS
     - 0.62% (4.34 mV)
     - 1%
     - same
   * - ``tau_top``
     - VDD
     - 4.17% (29.2 mV) by the sign-off ir check; 1.44% by
       ``make check-top-ir``
     - 2%
     - 245.4 mW with each partition at its own 43.37 mW; sign-off's worst
       node is ``u_part3``'s feed point, and the top's own cells and macros
       read at most 1.46%
   * - ``tau_top``
     - VSS
     - 4.49% (31.4 mV) by the sign-off ir check; 1.82% by
       ``make check-top-ir``
     - 2%
     - same; worst at ``u_part0``'s feed point, the top's own cells and
       macros at most 1.81%

The sign-off check feeds each partition's whole current into the top's grid
at the midpoints of the partition's M5 supply straps, one point a strap; in
the layout each partition draws its current along every strap through its
rails. ``make check-top-ir`` cuts the partition's straps into 5.4 um pieces so
that each piece takes its share where it is drawn, and then meets the top's
2%; with the straps whole it fails as sign-off does. Before commit 9f4a62d the
top's M5 straps ran across the east partitions and the bands' east ends had
none, which gave 7.58% and 10.17% (run record "Top: the grid's M5 straps stop
at every partition").

Scan
====

The block has full scan with 30 chains on ``scan_in[29:0]`` and
``scan_out[29:0]``. The test mode sets ``scan_mode`` to 1 for shift and
capture, which bypasses the core reset synchronizer so that ``rst_core_n``
acts directly, and ``scan_en`` is 1 during shift and opens every clock gate.
Both clocks shift at 100 MHz. In the functional mode ``scan_mode`` and
``scan_en`` must be 0. The 20 macros are not scanned, and the block has no
memory self-test.

The scan cells have an inverted output only, so the ``scan_out`` of a chain
of odd length is the inverse of its last flop. Each level's flow writes the
order and the inversion of every flop to ``scan_chains.txt``, which is part of
the hand-off.

.. list-table:: Chains of the routed build
   :header-rows: 1
   :widths: 22 26 20 32

   * - Chains
     - Flops
     - Clock
     - ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11
     - 916 each, top
     - core_clk
     - as shifted in
   * - 2, 4, 6, 8, 10, 12
     - 917 each, top
     - core_clk
     - inverted
   * - 13
     - 57, top (registers)
     - fab_clk
     - inverted
   * - 14 + 4p + j
     - 688 each, chain j of ``u_partp``
     - core_clk
     - as shifted in

That is 22,979 flops in all, 11,971 in the top and 2,752 in each partition.
``make check-scan-tau_top`` shifted a pattern through every chain of the final
netlists of both levels and passed ("30 chains, 22979 flops, longest 917,
6481 bits compared").

Partition timing model
======================

The top times each copy of the partition with its Liberty model,
``bank_partition_{ss,tt,ff}.lib``, written by ``make partition-views`` from
the routed partition in one OpenROAD session a corner. OpenSTA's
``write_timing_model`` gives the pins, the input capacitances and the clock
tree path groups. We set every timing arc again from the partition's own
timing at the pin (routed netlist, extracted parasitics, functional
constraints, propagated clock), counted from the ``core_clk`` pin, because the
written arcs fall short of it in three ways:

* they start at the registers' clock pins and leave the insertion delay to
  ``min_clock_tree_path`` and ``max_clock_tree_path``, which sta does not add
  when it times the top,
* ``extract_parasitics`` alone annotates no delay, so the model was timed with
  no wires (35,619 drivers unannotated). Its SS insertion read 172 to 226 ps
  instead of 245 to 317 ps,
* once the wires are read, the written output transitions are hundreds of ps
  too slow (458 ps at ``scan_out[1]`` into 1.4 fF, where the partition gives
  about 20 ps).

.. list-table:: What the timing model holds
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Content
   * - ``setup_rising``, ``hold_rising``
     - The setup and hold time that the partition's worst path from the input
       needs, with its clock insertion and its 5% derates and without
       uncertainty. Each is a table over the input's transition (10 to 640
       ps), since the top's broadcast wires arrive slowly (550 ps at
       ``u_part3/cmd_compare[152]`` at SS, against the 20 ps of the
       partition's constraints).
   * - ``rising_edge``
     - The output's arrival after the clock edge at the pin, divided by the
       top's derate, with its transition, in tables over the load outside the
       partition (1 to 128 fF). The wire inside the partition is in these
       tables, so the output pins have no capacitance of their own.
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - The earliest and latest insertion delay, as written. They are for the
       top's clock tree stage, which places each partition's clock pin one
       mean insertion ahead of the top's registers.

The model has no ``max_transition`` on any pin: ``write_timing_model``
writes none, and the hand-off views add none by default. Inside the partition
each input drives a cell of the kit, which allows 320 ps at every corner, so
an integrator should hold the transition at each partition input within 320
ps. The top does not: on its routed database of the build of commit 1a3e239,
675 of the 2,464 partition inputs were over 320 ps at SS, up to 897.8 ps at
``u_part3/cmd_row[24]``, and the top's worst setup path ends at one of them
(run record "Top: a slew limit at the partition's inputs").
``make partition-views PARTITION_VIEW_INPUT_SLEW=320`` writes the models with
that limit on every input pin.

``make check-timing-model`` compares each model with the partition's own
timing (its final netlist and sign-off parasitics, and one instance of the
model with the same arrival and required times and the top's derates). On
the build of commit 1a3e239 it passes at SS, TT and FF: 6,904 checks a
corner, none more than 2 ps apart.

The top derates every cell delay by 5%, the model's arcs included, but no
setup or hold time, so the check arcs carry the partition's derates and a
clock-to-output arc is an arrival divided by 1.05 or 0.95. OpenSTA keeps only
the first of two arcs between the same pins, so one arc must serve both
checks. The SS and TT models take the latest arrival, which makes setup at
their outputs exact and hold up to 21.9 ps optimistic (``scan_out[1]`` at SS).
The FF model takes the earliest, which makes hold exact and setup up to 12.6
ps optimistic.

Note that the new models put the insertion at 281.5 ps (SS mean) where the
earlier ones gave 199.2 ps. The top's clock tree reads it, so its next build
clocks each partition pin about 82 ps earlier, and the top's tree and routing
must be rebuilt from the clock tree stage on.

``make check-timing-model`` compares each model with the partition. It times
the partition's final netlist with its sign-off parasitics in sta, then one
instance of the model in a wrapper with the same clock, the same arrival and
required times at every pin and the top's derates. It compares setup and hold
slack at all 863 signal pins, rise and fall, once as constrained and once with
every input at 250 ps and every output loaded with 30 fF, and fails on any
difference beyond 2 ps other than the stated one at the outputs.

.. list-table:: Timing model against the partition (this hand-off)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Largest setup difference
     - Largest hold difference
     - Model as first written
   * - SS
     - -0.6 ps (``rsp_data[37]``, 30 fF)
     - +0.6 ps (``rsp_data[37]``, 30 fF)
     - fails, +259.4 ps setup and -234.7 ps hold at ``rsp_data[14]``
   * - TT
     - -0.4 ps
     - +0.4 ps
     - fails, +208.5 ps and -188.6 ps
   * - FF
     - -0.3 ps
     - +0.3 ps
     - fails, +175.9 ps and -159.2 ps

``make check-flat-timing`` compares the model at the top with flat timing of
both levels (next section). With the models of this commit it gave the
figures below; those of the next section's table are from the models as
first written. A difference is model slack less flat slack.

.. list-table:: Timing model against flat timing, corrected models (this hand-off)
   :header-rows: 1
   :widths: 8 30 12 30 12

   * - Corner
     - Setup, largest difference and largest optimism
     - Setup misses hidden
     - Hold, largest difference and largest optimism
     - Hold misses hidden
   * - SS
     - -31.1 ps at ``u_part2/rsp_data[104]``, optimistic by at most 23.8 ps
     - 0
     - +38.4 ps at ``u_part0/scan_out[0]``
     - 1
   * - TT
     - -24.1 ps at ``u_part2/rsp_data[72]``, at most 16.3 ps
     - 0
     - +26.0 ps at ``u_part0/scan_out[1]``
     - 0
   * - FF
     - +21.1 ps at ``u_part2/rsp_data[210]``
     - 0
     - +7.8 ps at ``u_part2/scan_out[2]``
     - 5

On the latest databases (run record "Sign-off: the first runs", section
"Second top run on the closure flow": the partition of the flow of commit
de7cb6f and the top routed by the flow of commit 11a7861), the same
comparison gave:

.. list-table:: Timing model against flat timing, second top run on the closure flow
   :header-rows: 1
   :widths: 8 34 8 42 8

   * - Corner
     - Setup, largest difference and largest optimism
     - Setup misses hidden
     - Hold, largest difference and largest optimism
     - Hold misses hidden
   * - SS
     - +18.2 ps at ``u_part0/rsp_data[18]``, optimistic by at most 18.2 ps
     - 0
     - +57.1 ps at ``u_part1/rsp_data[122]``, optimistic by at most 57.1 ps
     - 0
   * - TT
     - +18.1 ps at ``u_part0/rsp_data[6]``, at most 18.1 ps
     - 0
     - +42.6 ps at ``u_part1/rsp_data[228]``, at most 42.6 ps
     - 0
   * - FF
     - +25.1 ps at ``u_part3/rsp_data[8]``, at most 25.1 ps
     - 0
     - -14.9 ps at ``u_part2/rsp_data[0]``, optimistic by at most 9.1 ps
     - 0

The largest difference between the model and flat timing on these databases
is therefore 57.1 ps of hold at SS, at an output, where the model is
optimistic; no pin misses flat timing while it passes the model.

At the inputs the model now agrees with flat timing within 6 ps at every
corner, except at the 16 scan inputs, which differ by up to 16.2 ps for setup
and 14.0 ps for hold at SS. That difference has not been traced. At the
outputs the rest comes from the one
arc per pin and from the top's wires, which sta sees as a lumped load on the
model and as a distributed one in flat timing. The hidden misses are all within
2.6 ps of zero on both sides (``u_part3/cmd_bank_lane[1]`` at SS, model
+0.8 ps, flat -1.9 ps). Flat timing remains the reference at the partition
boundary. The top's own timing model is written the same way as the
partition's was, with the same faults, and has not been corrected.

Flat timing
===========

The top's sign-off times each partition with its timing model
(``bank_partition_{ss,tt,ff}.lib``). ``make check-flat-timing`` links both
levels' final netlists with their extracted parasitics into one design and
times every mode and corner. In the functional mode it also times the top with
the partition's model in place of its netlist, and compares the worst setup
and hold slack through each signal pin of the four copies, except the clock.
Of those 3,456 pins, 3,452 are timed in both and ``scan_en`` in neither. A
difference is the model's slack less the flat slack, so a positive one is
slack that the model promises and the design lacks.

.. list-table:: Timing model as first written against flat timing (clean build of 5a7b66a)
   :header-rows: 1
   :widths: 8 26 12 26 16 12

   * - Corner
     - Setup, largest difference
     - Setup misses hidden
     - Hold, largest difference
     - Hold, model optimistic by at most
     - Hold misses hidden
   * - SS
     - +309.1 ps at ``u_part0/rsp_data[14]``
     - 3
     - -223.7 ps at ``u_part1/rsp_data[39]``
     - 112.8 ps
     - 21
   * - TT
     - +217.0 ps at ``u_part0/rsp_data[14]``
     - 0
     - -173.4 ps at ``u_part3/rsp_data[20]``
     - 93.4 ps
     - 30
   * - FF
     - +175.7 ps at ``u_part1/rsp_data[14]``
     - 0
     - -153.8 ps at ``u_part3/rsp_data[20]``
     - 79.1 ps
     - 115

A hidden miss is a pin whose flat slack is negative while the model's is not.
The largest difference is at the outputs. At SS the flat path from the
partition's clock pin to ``rsp_data[14]`` takes 552 ps, 290 ps of it in the
partition's clock tree, while the model's clock-to-output arc gives 293 ps,
about one insertion delay less. The model's own clock-tree arcs (226 and 261
ps at SS) are not added by sta when it times the top. So the model is
optimistic for setup and pessimistic for hold on every ``rsp_data`` pin, and
three outputs of ``u_part1`` miss setup at SS in flat timing (worst -33.8 ps
at ``rsp_data[119]``) where the model gives them +159 ps. At the inputs the
setup arcs agree within 19 ps on average, but the hold arcs are optimistic by
up to 112.8 ps, and at FF 115 input pins miss hold in flat timing (worst
-47.3 ps at ``u_part2/cmd_bank_lane[4]``) where the model passes. The top's
sign-off slack at the partition boundary was therefore not to be trusted on
either side with those models, and flat timing is the reference. The per-pin table of each
corner is written to ``build/checks/flat_timing/model_vs_flat_func_*.txt``.

On the clean build of 5a7b66a flat timing failed in every mode and corner:
func SS setup -693.3 ps, func FF hold -171.5 ps, shift FF hold -79.4 ps. On
the build of commit 1a3e239 (run record "Both levels of commit 1a3e239,
built from an empty build directory") it still fails in every mode and
corner, by less: func SS setup -106.7 ps (TT and FF met), and hold from
-17.7 ps (shift TT) to -23.7 ps (func FF). The worst hold path runs from the
``ret_ready`` port into queue macro 0's ``wen_in``, which needs 50 ps of
hold; the worst setup path is the top's broadcast through
``u_part3/cmd_compare[224]`` into the partition's register
``in_compare[224]``. At the partitions' pins the model is optimistic against flat
timing by at most 27.7 ps of setup and 53.8 ps of hold, and no pin misses
flat timing while it passes the model.

Latency per bank
================

The requirement is a request-to-return latency of at most 13 core_clk cycles
without contention, the same for every bank. The testbench's workload run
measures it one bank at a time, with one active lane and the return port
ready, as the cycles from the edge that takes the request to the first edge
with ``ret_valid`` high. It prints one line per bank (``FIGURE
latency_bankN_cycles``), and every return in the run is also checked against
the edge that the fixed pipeline predicts.

.. list-table:: Measured latency in core_clk cycles
   :header-rows: 1
   :widths: 8 14 14 20 22 22

   * - Bank
     - Copy
     - RTL
     - Sign-off bench, RTL
     - Top's final netlist
     - Partition's final netlist
   * - 0 to 3
     - ``u_part0``
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
   * - 4 to 7
     - ``u_part1``
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
   * - 8 to 11
     - ``u_part2``
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
   * - 12 to 15
     - ``u_part3``
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10

The latest sign-off runs (run record "Sign-off: the first runs", sections
"Partition sign-off with the shift mode's minima" and "Second top run on the
closure flow") give the same figures: their bench runs on RTL print 10 for
every bank, and every gatesim run, on the synthesized and the final netlists
of each level from four starts (eight runs a level), prints 10 for every
bank.

Every bank returns in 10 cycles, within the 13 allowed, and all 16 are equal.
The columns come from these runs:

* RTL: ``make -f tb/bench.mk latency`` (Verilator) on the RTL of this commit,
  which is the RTL of commit 5a7b66a, this hand-off. It prints "LATENCY PASS:
  every bank 10 cycles, at most 13", and it fails when a bank is over the
  limit or the banks differ (seen to fail with the limit set to 9).
* Sign-off bench: the bench check of both levels' sign-off runs, on the RTL.
* Top's final netlist: the top's gatesim check, which runs the bench on the
  top's routed netlist with the four partitions as RTL, from three random
  starts and from all ones. All four runs print 10 for every bank and pass.
* Partition's final netlist: the partition's gatesim check, which runs the
  same bench on the top's RTL with all four copies as the partition's routed
  netlist, again from four starts.

No run simulates both routed netlists together, and the gate-level runs use
the cells' logic without delays. The cycle figure therefore rests on the
netlists' logic, and the timing at 909 ps rests on static timing, which fails
(see above).

Hand-off views
==============

``make views`` builds every view of both levels from their final databases
(targets ``partition-gds``, ``partition-views``, ``top-gds`` and
``top-views``) into ``build/bank_partition`` and ``build/tau_top``. Each
timing model is written in an OpenROAD session of its own, with one corner
loaded, from the functional constraints without driving cells. Run on the
clean build's databases, it rebuilt every view in 6 minutes with THREADS=2,
and the Liberty, LEF and netlist files came out identical to that build's.
That was before the timing model was corrected (section "Partition timing
model"); the corrected Liberty files differ from that build's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - ``tau_top/final.gds``, the routed top with the partitions' GDS in
       place, and ``bank_partition/final.gds``. The register file macro
       ``fakeregfile_128x64`` has no GDS in the kit, so it stays an empty cell
       reference at both levels, and the chip's merge must supply it. In the
       clean build's GDS it is a cell without shapes, placed four times in
       the spine and four times in the partition.
   * - LEF
     - ``tau_top.lef`` (signal pins on M5 to M7, supply pins on M8 and M9
       and the M1 and M2 rails, obstructions on M1 to M9) and
       ``bank_partition.lef`` (M1 to M5 blocked over the whole partition)
   * - Liberty
     - ``tau_top_{ss,tt,ff}.lib`` and ``bank_partition_{ss,tt,ff}.lib``
   * - netlist
     - ``tau_top.v`` and ``bank_partition.v``
   * - SPEF
     - ``tau_top.spef`` and ``bank_partition.spef``
   * - SDC
     - ``tau_top.sdc`` and ``bank_partition.sdc`` (functional mode). The
       modes' source constraints are ``constraints/*_func.sdc`` and
       ``constraints/*_shift.sdc``.
   * - DEF
     - ``tau_top/final.def`` and ``bank_partition/final.def``
   * - pin order
     - the pin order page, from ``make pin-order``
   * - scan
     - ``scan_chains.txt`` of each level

The macro's own views (LEF, Liberty) come from the ASAP7 platform and are not
copied into the hand-off. Note that rebuilding ``partition-views`` writes new
dates into the SPEF and SDC, and the top's clock tree stage depends on them,
so after it make would rebuild the top's clock tree and routing.

What was run and what was not
=============================

Run on the clean build of commit 5a7b66a: both levels from RTL to GDS and
views, the sign-off command at each level (partition ``SIGNOFF FAIL`` on
drc, top ``SIGNOFF FAIL`` on a stale pending row), the four-state, scan
shift, floorplan and Vt checks, and flat timing. Run for this hand-off on
the same build: ``make views``, ``make pin-order``, ``make check-flat-timing``
with the model comparison, and the latency measurement on RTL.

Not run or not judged:

* no simulation with both levels' routed netlists together, and none with
  cell or wire delays
* no timing of the block in the chip's context, and no check that the chip's
  budgets match these
* no memory self-test, and no scan pattern beyond the shift check
* no signal integrity or crosstalk analysis, and no dynamic IR drop
* no LVS or DRC of the merged GDS with the register file's layout, which the
  kit does not have

Every figure that rests on the register file macro is an estimate, because
the kit gives ``fakeregfile_128x64`` a typical timing view only. The flow uses
it at every corner with a 10% derate. That covers every setup and hold figure,
at either level and in flat timing, of a path that starts or ends at one of
the 20 macros, the partition's timing models, which include such paths, and
the power and IR drop figures, which take the macros' power from the same
model. The worst setup and hold paths above do not pass through a macro.
