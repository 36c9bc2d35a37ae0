================================
Arrowroot-TAU integration notes
================================

Arrowroot-TAU is handed to chip integration as one hard block, ``tau_top``,
with four copies of the hardened ``bank_partition`` inside. It is placed once
in each of the ten shader cores. Its request and return ports face the shader
core on the north edge, the tile port and the registers face the tile
writeback engine and the fabric on the south edge, and the texture unit's
return bus crosses it from west to east. The block has not been signed off.
RTL freeze is declared on the RTL of commit 8b59ff0, and the die outline
(260.2 x 216.8 um) is fixed with it. Every figure that rests on the register
file macro is an estimate, because the kit gives the macro a typical timing
view only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 16 34

   * - Clock
     - Functional
     - Shift
     - Uncertainty
     - Pin and tree
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps setup, 8 ps hold
     - north edge at the spine, balanced trunk to the die centre
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps setup, 8 ps hold
     - south edge at the spine, small tree at the south end

The two clocks are asynchronous to each other, and the block synchronizes
everything that crosses between them. Timing sign-off is at SS (0.63 V,
100 C) with 5% OCV, and hold is also checked at FF. Every port is timed to the clock it
belongs to, which the chip supplies directly, and the block divides no
clock.

The register handshake between the two clocks assumes that three core_clk
periods plus a synchronizer's clock-to-output and setup are shorter than two
fab_clk periods. This holds for a core_clk period below about 1.6 ns and
leaves about 2 ns of margin at 909 ps.

Resets
======

``rst_core_n`` is active low and can be asserted at any time without regard
to ``core_clk``. The block synchronizes its release (two core_clk edges), so
it carries no timing budget. ``core_clk`` must run while the reset is
asserted, because the core registers reset synchronously at its edges.
A request or tile beat offered at the first core_clk edge after
``rst_core_n`` falls is taken and dropped by the reset.

``rst_fab_n`` is the fabric's bus reset. The fabric must release it
synchronously to ``fab_clk``, and it is timed like an AHB input (1.25 ns). It
must be asserted for at least one fab_clk cycle while ``fab_clk`` runs. The
block uses it directly, so an AHB transfer in the first cycle after it is
taken.

Either reset can be asserted alone. A core reset drops the core traffic in
flight and clears the counters, and a fabric reset only resets the register
block's fabric side. The interface document states what each reset loses and
what the ports do during and after it.

Ports, pins and budgets
=======================

Budgets are external delays in the functional mode, on both inputs and outputs.
On the north and south edges the pins use M5 along the spine (78.6 um wide in
the placed top) and M7 over the partitions, and on the west and east edges
they use M6.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 10 12 37

   * - Interface
     - Edge
     - Pins
     - Clock
     - Budget
     - Note
   * - request
     - north
     - 632
     - core_clk
     - 410 ps
     - ready from a register
   * - return
     - north
     - 276
     - core_clk
     - 410 ps
     - valid and data from registers
   * - ``core_clk``, ``rst_core_n``
     - north
     - 2
     -
     -
     - reset asynchronous
   * - tile write
     - south
     - 267
     - core_clk
     - 365 ps
     -
   * - tile read
     - south
     - 269
     - core_clk
     - 365 ps
     -
   * - AHB
     - south
     - 86
     - fab_clk
     - 1.25 ns
     - 4 KB window, ``ahb_hsel`` from the fabric decoder
   * - ``fab_clk``, ``rst_fab_n``
     - south
     - 2
     - fab_clk
     - 1.25 ns (reset)
     -
   * - scan
     - south
     - 62
     - both
     - shift mode
     - 30 chains
   * - feedthrough in
     - west
     - 288
     - core_clk
     - 455 ps
     - at mid-height
   * - feedthrough out
     - east
     - 288
     - core_clk
     - 455 ps
     - at mid-height

The north edge has 910 pins. At two tracks per pin, 819 fit on M5 along the
78.6 um spine and the other 91 take about 12 um of M7 over the partitions, so
the request and return pins span about 90 um centred on the spine. The south
edge has 686 pins and spans about 66 um, within the spine. The feedthrough pins take about 37 um of
M6 at the middle of the west and east edges. The pin order is part of the
hand-off.

Feedthrough
===========

The 288-bit return bus of the texture unit enters on ``ft_in`` and leaves on
``ft_out`` two core_clk cycles later. The bus owner fixes both flop stages,
and they live in the block's spine at mid-height, with no reset. Each side has 455 ps outside the block for its far
neighbour, and the wires inside cross half the die on M6 and M7 over the
partitions.

Power
=====

The block has one supply pair and no power domains. The top's grid is an M8
and M9 mesh over the whole die, fed from a bump array at 50 um pitch per net on
the M9 straps. The partitions have M1 and M2 rails and M5 straps, with their
supply pins on M5. The static IR drop is at most 3% per rail, of which the top
takes 2% from the bumps to the partitions' pins and each partition 1% inside
itself. The analysis counts 2.5 mW for each of the 20 macros and takes the
logic's power from the testbench's workload run.

Scan
====

The block has full scan with 30 chains on ``scan_in[29:0]`` and
``scan_out[29:0]``. Chains 0 to 12 hold the top's core_clk flops and chain 13
its fab_clk flops. Chain 14 + 4p + j is chain j of partition p, with 687 or
688 flops. Each chain holds fewer than 1,000 flops and stays within one clock
domain. The scan cells have an inverted output only, so the ``scan_out`` of a
chain of odd length is inverted. The flow writes each chain's order and
inversion to ``scan_chains.txt``, which is part of the hand-off.

The test mode sets ``scan_mode`` to 1 for shift and capture, which bypasses
the core reset synchronizer, so ``rst_core_n`` acts directly. ``scan_en`` is 1
during shift and opens every clock gate. Both clocks shift at 100 MHz. In the
functional mode ``scan_mode`` and ``scan_en`` must be 0. The 20 macros are not
scanned, and the block has no memory self-test.

Hand-off views
==============

The Makefile builds every view from a clean checkout of the repository with
the installed tools: ``make partition-final`` writes the partition's GDS and
views to ``build/bank_partition`` and ``build/bank_partition/views``, and
``make top-final`` the top's to ``build/tau_top`` and ``build/tau_top/views``.
Each timing model is written in an OpenROAD session of its own, with one
corner loaded, from the functional constraints without driving cells.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - the routed top with the partitions in place. The macros are cell
       references without layout, because the kit has none for them.
   * - LEF
     - abstract of ``tau_top``, pins and obstructions on M1 to M7, supply on
       M8 and M9
   * - Liberty
     - timing model of ``tau_top`` at the signed-off corners
   * - netlist
     - the final Verilog netlist of both levels
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints of ``tau_top`` for the ``func`` and ``shift`` modes

For the partition level the hand-off adds its abstract and timing model, and
for the top its DEF. The pin order, and the latency of each of the 16 banks
measured by the testbench (10 cycles on every bank, 13 at most), complete it. The
block meets its targets when the assembled design passes flat timing with
extracted parasitics across both levels and every bank returns within 13
cycles.
