Top: the grid with 8-row stacks, routed and signed off; repair at global route
==============================================================================

The top's supply grid stacks at most 8 rows of cuts into the partitions and
has no M5 straps in the channels between the north and south partitions since
commit 07f193d, and its global route ends without overflow. A top on that
grid had not been routed: its detailed route was stopped by the out-of-memory
handler while partition runs went beside it. This record covers the first
top routed and signed off on it, the change to legalization at global route
that it carries, and a second top, with the return queue's entry gates
changed, which reached global route only.

Legalization at global route
----------------------------

Repair at global route legalizes its new and resized cells twice. In the
previous top run (``partition_operand_register.rst``, "top on the held-outline
partition") both legalizations kept the site of padding that placement and
the clock-tree stage keep beside each cell. Setup at SS by the repair's own
estimate, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - With padding (6a82715's flow)
     - Without padding (9cfb1e8's flow)
   * - After the route
     - -270.1 ps
     - -270.1 ps
   * - After repair_design, legalization and incremental route
     - -337.6 ps (cells moved up to 89.9 um)
     - -341.0 ps (cells moved up to 90.6 um)
   * - After setup repair
     - -145.1 ps
     - -151.1 ps
   * - After hold repair, legalization and incremental route
     - -299.2 ps, hold met
     - -151.1 ps, hold -14.8 ps at FF

So the padding at the second legalization undid the setup repair; the first
legalization loses about 70 ps with or without it, and its cause is not
traced. ``flow/top/global_route.tcl`` now legalizes without padding (commit
9cfb1e8).

The routed top
--------------

``tau_top`` of commit 9cfb1e8's flow, on the partition built by commit
b35d44e's flow (that partition's own run is SIGNOFF OPEN on clock slew,
``partition_operand_register.rst``). Synthesis to placement were reused from
an earlier build of equal content; ``make top-final THREADS=12`` ran the clock
tree, global route with repair, detailed route, GDS, antenna check and views,
then ``signoff run signoff/tau_top.toml --record -j 12``.

The detailed route went from 36,955 markers after its first iteration to 1
after its ninth and stayed there (13 iterations, 56 min 37 s, peak 33.7 GB).
The antenna check found 0 violations.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (clean build of 9865eb6)
     - This run
   * - Setup at SS
     - -263.5 ps, 1,599 endpoints, TNS -56.7 ns
     - -156.0 ps, 992 endpoints, TNS -44.5 ns (``rd_addr[0]`` of a queue macro to ``fetch_info[16]``)
   * - Setup at TT
     - -76.8 ps
     - -15.3 ps, 3 endpoints (``ret_ready`` to a return-queue entry gate)
   * - Output setup at SS
     - -135.6 ps, 7 endpoints (``ft_out``)
     - -25.9 ps, 1 endpoint (``ret_data[15]``)
   * - Hold
     - -18.0 ps SS, -20.6 ps FF
     - -6.0 ps SS (3 endpoints), -5.0 ps TT, -25.7 ps FF (26 endpoints, ``tile_data[3]`` to a queue macro's ``wdata_in``)
   * - Slew over 320 ps at SS
     - 930 pins
     - 504 pins (175 at TT, 157 at FF)
   * - Capacitance
     - 11 pins
     - 2 pins (two hold buffers)
   * - Router markers
     - 21, 1 short
     - 1 (M3 spacing at ``u_part3``'s pin ``rsp_data[912]``), 0 shorts
   * - DRC beyond the stock blocks'
     - 220 (M6.W.2 164, V7.M7.EN.1 51, M5.AUX.3 5)
     - 2 (M5.AUX.3 at (212.23, 148.41) and (212.23, 149.22) um)
   * - LVS
     - 1 short group (VDD, VSS, ``cmd_operand[239]``)
     - 1 short group: VDD, VSS and the nets from ``scan_out[2]`` of ``u_part2`` and ``u_part3``, the east pair (an M5 pin on the partition's north edge, x 42.67 um in the partition)
   * - IR drop
     - 3.12% VDD, 3.52% VSS
     - 7.58% VDD, 10.17% VSS
   * - Clock slew at TT
     - 52.7 ps
     - 77.6 ps, 5 of 12,003 pins (return assembler stage registers)
   * - Port skew at SS
     - 40.7 ps
     - 69.7 ps, 41 of 2,658 port registers (``ret_data[40]``)
   * - Power
     - 241.3 mW
     - 246.1 mW
   * - Verdict
     - SIGNOFF OPEN, 22 passed
     - SIGNOFF FAIL, 21 passed; failed: routing, clocks; open: ir, drc, lvs, slack, electrical, levels

The tool's lines::

    FAIL  routing      5 of 7 items passed, 1214 s
            fail pending/shorts: nothing fails under the pending row tau_top:routing:shorts: remove the row
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_part3 and rsp_data[912] at 176.193 112.342 um
    OPEN  drc          3 of 4 items passed, 1332 s
            fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (212.23, 148.41) in tau_top, (212.23, 149.22) in tau_top
    OPEN  lvs          6 of 7 items passed, 435 s
            fail shorts: 1 shorts: VDD to VSS to net1143 to net1147
    OPEN  ir           0 of 2 items passed, 1183 s
            fail drop/VDD: 7.575 % (at most 2), 53 mV at u_return_queue.g_info[44].stored_entry[15]$_DFF_P_ (258.795, 213.03)
            fail drop/VSS: 10.169 % (at most 2), 71.2 mV at u_return_queue.g_info[44].stored_entry[15]$_DFF_P_ (258.795, 213.3)
    FAIL  clocks       11 of 16 items passed, 1472 s
            fail port_skew/func/SS/core_clk: 0.069674 ns (at most 0.04545), ret_data[40]$_DFF_P_/CLK at 0.4517, mean 0.382; 41 of 2658 port registers over
            fail slew/func/TT: 77.617 ps (at most 60), u_return_assembler.g_stage[1].g_lanes.stage_lanes[290]$_DFF_P_/CLK; 5 of 12003 pins over
    SIGNOFF FAIL tau_top (not signed off): 21 passed; failed: routing, clocks; open: ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``routing`` fails on the pending row for the route's shorts, which this run
no longer has; the row is removed.

What the run shows
------------------

* The 8-row stacks and the channel without M5 straps removed the M6 width and
  V7 enclosure markers and the shorts at ``u_part2``'s north-edge pins.
* Repair at global route took setup at SS from -263.5 to -156.0 ps and the
  slew misses from 930 to 504 pins.
* IR drop is worse, and it is not the partitions' current model: the drop
  over 2% lies at the east ends of the bands north and south of the
  partitions (x 220 to 260 um, y 0 to 20 and 200 to 217 um; 4,753 VDD nodes),
  with the partitions' own feed points at 3.1 to 4.5%. Read from the
  command's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; the grid in
  those bands has not been examined, and ``make check-top-ir`` was not run on
  this grid.
* Clock slew and port skew, which passed in the release, fail: the
  legalizations at global route move registers up to 90 um after their clock
  tree was built. Not yet traced register by register.
* ``levels`` is open because this top was built on the partition of commit
  b35d44e's flow, whose own run is OPEN.

A second top: the return queue's entry gates
--------------------------------------------

Every one of the 200 worst setup endpoints at global route of an earlier run
was an enable of a copied return-queue entry gate, fed from ``ret_ready``
(``top_clock_structure.rst``). Commit f08b714 takes the bypass, and with it
``ret_ready``, out of those enables: an entry that bypasses the empty queue
writes the free entry at the write pointer (``doc/spec.rst``, the return
queue). ``make -f tb/bench.mk bench`` passes its 12 runs with the workload's
figures unchanged, and ``signoff run signoff/tau_top.toml --only
lock,design,bench,mutants,coverage`` passes all five.

That top was built from synthesis on the partition with far-sink clock
buffers (``partition_far_sinks.rst``). Its global-route stage first stopped
in repair_design (RSZ-3006, a scan enable net whose load is a buffer kept
from change), which commit 4bd1a0a's flow avoids. Its second run reached:

.. list-table::
   :header-rows: 1

   * - Step
     - 9cfb1e8's top
     - With the entry-gate change
   * - After the route
     - -270.1 ps, TNS -36.0 ns; hold -52.6 ps
     - -261.7 ps, TNS -14.5 ns; hold -236.0 ps
   * - After setup repair
     - -151.1 ps (end TNS -34.1 ns)
     - -92.8 ps (end TNS -3.5 ns), worst ``req_ready``
   * - After hold repair
     - -14.8 ps at FF
     - -221.6 ps, at ``u_return_queue.g_macro[2]``'s ``waddr_in``

The hold miss comes from the clock: after the route, queue macro 2's
``wclk`` is reached at 658.5 ps at SS against 359.6 ps for the assembler's
registers, of which 237.3 ps lie in the last net, from ``clkbuf_queue_1``
(BUFx16f, 12 um west of the pin) with 72.9 fF and 536.9 ps of slew at the
pin, where the same net in 9cfb1e8's top is short. The stage's database
shows why: the global route of ``clknet_queue_1``, whose driver and pins lie
12 um apart at y 165.5 um, runs south to y 110.0 um and back, in 72 guides,
46 of them on M2, where ``clknet_queue_3`` takes 5. The cause of that detour
has not been traced. Since the late macro clock also gives setup into the macro more
time, the two setup columns do not compare the gate change alone. The
stage then ended with exit status 1 after its last legalization, without a
message and without a database. Run again on commit 4bd1a0a's flow, it ended
normally with the same repair figures: after the last legalization and route,
setup -92.8 ps at SS (TNS -5.3 ns) and hold -149.0 ps at SS and -221.6 ps at
FF. The first ending was not repeated, and its cause is not known. This top
was not routed, since its hold misses would stand after the route.
