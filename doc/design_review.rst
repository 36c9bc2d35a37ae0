===========================
Arrowroot-TAU design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every fault that
could be shown with a failing case is kept here with its fix and with the
bench run, flow run or protocol model that covers it. Rows 1 to 7 come from
that review. Rows A and B come from a second review of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With a three-stage FADD whose followers were held two cycles, one FADD
       half-wave with all eight lanes on word 0x000 took 22 cycles instead of
       8. Back-to-back FADD half-waves on 0x000, 0x004 to 0x01C (eight
       different banks) ran at 2.67 atomics per cycle instead of 8.
     - high
     - The one-cycle ALU loop includes FADD. The addend is unpacked a stage
       early, the forwarded value stays unpacked, packing moves to the write
       stage, and SLVT cells are allowed on the loop (about 700 ps of logic at
       SS). The two-stage fallback would stand as a listed miss.
     - ``+test=review``, ``+test=conflict`` (one cycle per extra pass on
       same-word chains of every opcode), ``+test=workload`` (FADD rate),
       placed slow-corner timing of the loop in the flow run, bank pipeline
       model
   * - 2
     - An FADD to word 0x000 (bank 0, row 0) issued one cycle before a resolve
       beat of tile address 0. The hold covered atomics only, so the beat
       forwarded before the sum existed and ``tile_rsp_data`` carried the
       value from before the FADD.
     - high
     - With the one-cycle loop there is no hold, and the beat forwards the
       sum. Under the fallback the hold would also cover tile reads of the
       row.
     - ``+test=review``, ``+test=tile`` (tile read 1, 2 and 3 cycles after an
       FADD to its row), bank pipeline model
   * - 3
     - ``rst_fab_n`` rose and a write to CTRL had its address phase in the
       next cycle. A two-flop release synchronizer still held the slave in
       reset, so HREADYOUT was high, the master saw OKAY and CTRL did not
       change.
     - high
     - ``rst_fab_n`` is released synchronously by the fabric and used directly
       as a synchronous reset. Every valid and ready output is low while its
       own domain is in reset.
     - ``+test=reset_fab`` (AHB transfer in the first cycle after the reset),
       ``+test=reset_core`` (request and tile ports in the first cycle after
       the reset)
   * - 4
     - ``rst_core_n`` was held low while an AHB read of a counter arrived. The
       fabric half started the handshake and drove HREADYOUT low, and the core
       half never acknowledged, so the fabric bus hung.
     - high
     - The core reset state is synchronized into ``fab_clk``. While it is set,
       reads of core-domain registers complete at once with 0, writes are
       dropped, and the handshake is held in reset.
     - ``+test=reset_core`` (reads during the reset and in the first cycle
       after it)
   * - 5
     - An IADD half-wave with ``req_mask`` = 0x00 and tag 0x155 had no pending
       lane, so no pass issued, no credit was taken and tag 0x155 never
       returned.
     - medium
     - Such a half-wave takes one empty pass and one credit and returns its
       tag with mask 0 at the normal latency.
     - ``+test=review``, ``+test=conflict`` (masks of 0 among random
       half-waves), message model
   * - 6
     - The top's own registers came to 8,243 scan flops (3,005 um2), the whole
       20,000-cell budget before any logic. With the combiner registers and
       the held prefixes the top had about 11,000 flops and 4,800 um2 of
       cells plus 1,124 um2 of macros in a 33 x 190 um spine, 94% full.
     - high
     - The top is sized from its flop count. The spine is widened to about
       55 um, the partitions are about 93 x 96 um and the die about
       245 x 204 um, all recomputed from the first synthesis.
     - flow run (counts of the first synthesis per level, floorplan check of
       utilization and outline)
   * - 7
     - Four queue macros side by side are 33.44 um wide in a 33 um spine and
       overlapped the east partitions. Every signal pin is on the left edge on
       M4 under an M1 to M4 obstruction, so a macro against another's pin edge
       left 210 pins unreachable.
     - high
     - The queue is two mirrored pairs whose pin edges face a shared
       pin-access channel of about 5 um, in the 55 um spine.
     - flow run (floorplan check of macros, keep-outs and orientation, global
       routing without overflow around the queue)
   * - A
     - A tile read was accepted and waited for a free read buffer entry. A
       tile write of the same beat, accepted later, issued first, so the read
       returned the new data.
     - high
     - Acceptance sets the order between the two tile ports. Each accepted
       tile access waits for every older accepted access to the same beat on
       the other tile port, and of a write and a read accepted in the same
       cycle the read is the older.
     - ``+test=tile``, ``+test=backpressure`` (reads held by
       ``tile_rsp_ready`` while writes to their beats arrive), message model
   * - B
     - The rule that every ready output is low in reset drove
       ``ahb_hreadyout`` low during the fabric reset. AHB-Lite requires
       HREADYOUT high in reset, and a low one can stall the bus after it.
     - high
     - The rule covers the valid and ready ports only. ``ahb_hreadyout`` is
       held high during the fabric reset and in the first cycle after it, and
       the synchronous reset keeps every register access from taking effect.
     - ``+test=reset_fab``, four-state reset simulation

Findings of the protocol models
===============================

The findings of the message model and the bank pipeline model are listed here
as the models report them, each with its failing case, the decision or fix that
followed, and the bench test that repeats the counterexample.
