==========================================================
Top: the acceptance guarantee and STATUS, laid out again
==========================================================

Two faults in the top's RTL were mended together (commits 3171724, 6934c54 and
14fbee2), and the top was laid out again from synthesis on a new machine, in a
build directory that started empty. The partition's inputs did not change.

* The dispatcher's guarantee for ``req_ready`` counted a tile queue as a
  contender for the next broadcast cycle whenever it held an entry, so a read
  waiting without a read buffer credit, or a write held behind such a read,
  kept ``req_ready`` low one cycle in four (the bench's ``stall_credit`` run
  read 132 cycles for 100 half-waves on the RTL of 33635ac). The tile port
  now gives its heads' requests of the next cycle.
* A core reset that dropped work raised ``core_idle`` and ``core_reset`` at
  the same edge, and their two synchronizers could let STATUS read 0x2
  (``status_reset`` with the late synchronizer model: 9, 8 and 3 such reads in
  24 resets for seeds 1 to 3 on 33635ac). ``core_idle`` now rises a core
  cycle after the reset flag, and the fabric half takes a rise of CORE_IDLE
  after two cycles at 1.

The request register
====================

The first placement of the mended RTL judged each queue head exactly, with
the new entry's wait bits from the address compare on the tile ports. That
compare starts at ``tile_rd_addr`` (365 ps input delay, south edge) and the
path ends at ``req_ready`` on the north edge::

    365.0  369.3 ^ tile_rd_addr[5] (in)
     18.2  387.5 ^ port_buffer_tile_rd_addr_5_/Y (BUFx12f_ASAP7_75t_SL)
     51.4  439.0 v _76416_/Y (XNOR2x2_ASAP7_75t_SL)
    ...
    165.3  824.6 v _83241_/Y (OA211x2_ASAP7_75t_SL)
    ...
           911.1 v req_ready$_SDFF_PN0_/D              slack -52.2

An entry accepted into its queue's head now counts as requesting whatever its
wait bits (commit 14fbee2). That can cost one acceptance cycle when such an
access then waits, and never admits a half-wave without room; the bench's
bound check (``tb/tau_bench_checks.sv``) fails on any head request that the
cycle before did not predict.

.. list-table:: Placement (``7_place``, SS, ideal clocks)
   :header-rows: 1

   * - RTL
     - WNS
     - TNS
     - Failing endpoints
     - Worst endpoint
   * - 3171724 (exact heads, idle rises in reset a cycle late)
     - -17.5 ps
     - -94 ps
     - 18
     - return queue ``wdata_in[63]``
   * - 6934c54 (an idle core stays idle in reset)
     - -52.2 ps
     - -333 ps
     - 47
     - ``req_ready``
   * - 14fbee2 (a new head counts as requesting)
     - -3.3 ps
     - -4.7 ps
     - 2
     - return queue ``wdata_in[3]``; ``req_ready`` +4.0 ps

Variants that were dropped
==========================

* ABC's delay target for the top at 450 ps instead of 600 ps gave the same
  netlist, byte for byte: ABC ends at 649.5 ps either way, so the target
  does not bind.
* Placement, clock tree and global route estimates with signal wires at the
  fitted layer values averaged over M2 to M7 (``set_wire_rc -signal -layers``
  after ``flow/top/layer_rc.tcl``), against the platform's signal value:
  placement -1.6 ps and clock tree -20.4 ps (on the more pessimistic
  estimate), but the first global route left 17 tracks of overflow (16 on M6)
  and read -309.5 ps of setup and -88.3 ps of hold. It was stopped there; the
  build below keeps the committed flow.

Global route
============

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold
     - Overflow
   * - first route
     - -65.7 ps
     - -5.16 ns
     - -2.7 ps
     - 0
   * - end of the stage (repair, legalization, route again)
     - -73.4 ps
     - -6.79 ns
     - met
     - 0

Repair at global route stopped on the same return path as in
``top_layer_rc.rst``: the assembler's prefix-apply adder into the return
queue's ``wdata_in`` (worst ``u_return_queue.g_macro[0]``, ``wdata_in[60]``
during repair).

Route
=====

``make top-final THREADS=12`` (detailed route beside CI for its first half
hour): 35,809 markers after the first iteration, 0 after the thirteenth, in
1 h 49 min. The marker-repair stage had nothing to do and the antenna check
found 0 violations. The route stage's report (its own extraction, SS and FF)
reads -64.1 ps of setup, worst from the assembler's record delay line
(``u_return_assembler.g_stage[4].stage_head[2]``) to ``ret_data[61]``, and
-0.9 ps of hold.

Sign-off
========

Both levels were signed off in this build directory (``--record``; the
partition also with ``--release``). The top's run used the pending list of
commit b5fecef, written for the top of c29c0ee.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``bank_partition``, ``--record`` (``-j 4``)
     - SIGNOFF PASS, 28 passed
   * - ``bank_partition``, ``--release`` (``-j 3``)
     - SIGNOFF PASS, 29 passed
   * - ``tau_top``, ``--record`` (``-j 12``)
     - SIGNOFF FAIL, 25 passed; failed: slack, clocks; open: ir, electrical

The top's two failed classes came from the list, not from new misses of the
kind the list already held: ``clocks`` failed only on its pending row for
clock slew ("nothing fails under the pending row"), since clock slew now
passes at 50.7 ps at TT (61.5 ps on the top of c29c0ee), and ``slack`` on
output setup, which had no row::

    fail output_setup/func/SS: -0.007845 ns (at least 0), ft_out[134]$_DFF_P_/QN to ft_out[134]; 1 of 886 endpoints miss
    fail setup/func/SS: -0.064079 ns (at least 0), u_return_assembler.g_stage[4].stage_head[2]$_DFF_P_/QN to ret_data[61]$_DFF_P_/D; 362 of 27983 endpoints miss, by 5.189 ns in all
    fail hold/func/SS: -0.011412 ns (at least 0), ft_in[219] to u_feedthrough.stage1[219]$_DFF_P_/D; 14 of 27982 endpoints miss
    fail slew/func/SS: 448 pins over; worst e1_operand[135]$_DFF_P_/D 0.6657 ns (at most 0.32)
    fail drop/VDD: 4.1681 % (at most 2), 29.2 mV at u_part3
    fail drop/VSS: 4.4911 % (at most 2), 31.4 mV at u_part0

Routing, DRC, LVS, capacitance, port skew, clock slew, power (246.0 mW) and
the function classes (bench, gatesim, mutants, coverage, equivalence)
pass. Hold now misses at every corner (-11.4 ps SS, -8.1 ps TT, -6.0 ps FF)
on the feedthrough's first flops, fed from the ``ft_in`` ports (minimum input
delay 0) over unbuffered wires across the partitions; the global-route
stage's estimate had met hold there with its 10 ps margin. The pending list
of commit 8c53b04 names these misses for this build and drops the clock slew
row. A second ``--record`` run on that list (``-j 14``, same databases) reads::

    SIGNOFF OPEN tau_top (not signed off): 26 passed; open: ir, slack, electrical

Project checks on the final databases and the two sign-off runs' exports:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan`` (partition, ``final.odb``)
     - fails: utilization 60.0% against at most 60% (pending row)
   * - ``check-floorplan LEVEL=tau_top`` (``final.odb``)
     - passes: channel, pin edges, mirroring, queue pairs, M7 top layer
   * - ``check-scan-*``
     - pass: partition 4 x 712; top 30 chains, 23,395 flops, longest 918
   * - ``check-vt-*``
     - pass: partition 12.8%, all levels 10.9% SLVT
   * - ``check-four-state``
     - passes
   * - ``check-timing-model``
     - passes at SS, TT and FF: 6,904 checks a corner, none beyond 2 ps
   * - ``check-top-ir``
     - passes: 1.44% VDD, 1.83% VSS
   * - ``check-budgets``
     - fails in functional mode: inputs up to 681.6 ps (9 ports), outputs up
       to 635.4 ps (83 ports) against 500 ps; shift passes (1,726 budgets)
   * - ``check-flat-timing``
     - fails: func SS setup -64.1 ps (TNS -5.2 ns); hold -10.1, -4.5 and
       -2.9 ps (func SS, TT, FF) and -14.6, -10.7 and -7.9 ps (shift),
       worst ``ft_in[219]`` into ``u_feedthrough.stage1[219]``; the model is
       optimistic by at most 25.7 ps of setup and 51.8 ps of hold, and no pin
       misses flat timing while passing the model

The top was not signed off with ``--release`` in this build.
