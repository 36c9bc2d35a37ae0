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
       early, the adder has separate near and far paths with a compound adder
       for rounding, special cases are chosen in its last gate, and SLVT cells
       are allowed on the loop (about 700 ps of logic at SS). Each adder
       takes its operands from a register of its own, which picks the
       adding bank at its input and the sum in its last gate, so the loop
       has no multiplexer in front of the adder. The two-stage fallback
       would stand as a listed miss.
     - ``+test=review`` (eight-lane same-word FADD in eight cycles, and
       back to back), ``+test=conflict`` (one cycle per extra pass on
       same-word chains of every opcode), ``+test=workload``
       (``cycles_per_extra_pass`` 1.00, ``fadd_atomics_per_cycle`` 4.04 at
       two adders), model target ``pipeline``. The placed partition misses
       by 27.3 ps on the loop (run record "Partition: four FP32 adders
       against two") and by 41.3 ps after its clock tree (run record
       "Partition: clock tree, and a global route stopped"); with the
       adders' operand registers the routed partition meets setup after its
       post-route ECO (run record "Partition: the FP32 adders' own operand
       registers").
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
       FADD to its row), model targets ``pipeline``, ``pipeline_fallback``
       and ``pipeline_fallback_atomics_only`` (row M1)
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
       ``+test=reset_core`` and ``+test=review`` (request and tile ports in
       the first cycle after the reset)
   * - 4
     - ``rst_core_n`` was held low while an AHB read of a counter arrived. The
       fabric half started the handshake and drove HREADYOUT low, and the core
       half never acknowledged, so the fabric bus hung.
     - high
     - The core reset state is synchronized into ``fab_clk``. While it is set,
       reads of core-domain registers complete at once with 0, writes are
       dropped, and the handshake is held in reset.
     - ``+test=reset_core`` (a counter read in flight when the reset starts,
       reads and writes during the reset, and an access in the first cycle
       after it)
   * - 5
     - An IADD half-wave with ``req_mask`` = 0x00 and tag 0x155 had no pending
       lane, so no pass issued, no credit was taken and tag 0x155 never
       returned.
     - medium
     - Such a half-wave takes one empty pass and one credit and returns its
       tag with mask 0 at the normal latency.
     - ``+test=review``, ``+test=conflict`` (half-waves with mask 0),
       ``+test=random`` (random masks, 0 included), model targets
       ``messages`` and ``messages_shared_adder``
   * - 6
     - The top's own registers came to 8,243 scan flops (3,005 um2), the whole
       20,000-cell budget before any logic. With the combiner registers and
       the held prefixes the top had about 11,000 flops and 4,800 um2 of
       cells plus 1,124 um2 of macros in a 33 x 190 um spine, 94% full.
     - high
     - The top is sized from its flop count. The spine is widened to about
       55 um, the partitions are about 93 x 96 um and the die about
       245 x 204 um, all recomputed from the first synthesis. At
       ``FP_ADDERS`` = 2 the placed top has a 260.172 x 216.810 um die with
       a 78.6 um spine.
     - the first synthesis (commit feebaf4, counts per level and unit in the
       specification, section Sizes), run records "Partition: four FP32
       adders against two" and "Top: technology mapping of the spine",
       ``make check-floorplan`` (the partition's utilization, and with
       ``LEVEL=tau_top`` the top's outline and channel). The top's own
       count, 53,246 cells, is 2.7 times the plan's estimate, within the
       sign-off size check (1.5 times the setting of 40,000).
   * - 7
     - Four queue macros side by side are 33.44 um wide in a 33 um spine and
       overlapped the east partitions. Every signal pin is on the left edge on
       M4 under an M1 to M4 obstruction, so a macro against another's pin edge
       left 210 pins unreachable.
     - high
     - The queue is two mirrored pairs whose pin edges face a shared
       pin-access channel of about 5 um, in the 55 um spine.
     - ``make check-floorplan`` (macros legal, keep-outs, orientation), with
       ``LEVEL=tau_top`` the queue pairs' pin edges facing their shared
       channel, and the top's placed run. Global routing of the top is not
       yet in the flow, so overflow around the queue is not yet checked.
   * - A
     - A tile read was accepted and waited for a free read buffer entry. A
       tile write of the same beat, accepted later, issued first, so the read
       returned the new data.
     - high
     - Acceptance sets the order between the two tile ports. Each accepted
       tile access waits for every older accepted access to the same beat on
       the other tile port, and of a write and a read accepted in the same
       cycle the read is the older.
     - ``+test=tile`` (a write and a read of one beat in either order and in
       the same cycle), ``+test=backpressure`` (reads held by
       ``tile_rsp_ready``), model targets ``messages`` and
       ``messages_shared_adder`` (tile beats in acceptance order)
   * - B
     - The rule that every ready output is low in reset drove
       ``ahb_hreadyout`` low during the fabric reset. AHB-Lite requires
       HREADYOUT high in reset, and a low one can stall the bus after it.
     - high
     - The rule covers the valid and ready ports only. ``ahb_hreadyout`` is
       held high during the fabric reset and in the first cycle after it, and
       the synchronous reset keeps every register access from taking effect.
     - ``+test=reset_fab`` (HREADYOUT during the reset and a transfer in the
       first cycle after it), ``check-four-state`` (``ahb_hreadyout`` never
       unknown after reset)

Findings of the protocol models
===============================

The findings of the message model and the bank pipeline model are listed here
as the models report them, each with its failing case, the decision or fix that
followed, and the bench test that repeats the counterexample.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - With a two-stage FADD and a hold that covers atomics only, an FADD to
       a row was followed one cycle later by a tile read of that row. The
       read forwarded before the sum existed and returned the row from before
       the FADD. This is the failing case of row 2.
     - high
     - The fallback's hold must cover tile reads of the row too. The RTL
       closes the FADD loop in one cycle and has no hold, so the case cannot
       arise in it.
     - model targets ``pipeline_fallback_atomics_only`` (the error is
       expected and checked) and ``pipeline_fallback``, ``+test=review``,
       ``+test=tile``
   * - M2
     - With the return queue full and the output stage empty, a return
       handshake and a new entry fall in the same cycle. The queue must take
       the entry while its head moves out, or one return is lost.
     - high
     - The RTL takes the entry in that cycle through the prefetch register,
       and the pipeline latency leaves room for it. Credits stay at exactly
       128 plus the output stage, because one more overflows the queue.
     - ``+test=backpressure`` (``ret_ready`` held low until all 129 credits
       are used, then high for one cycle, nothing lost), model targets
       ``messages`` and ``messages_shared_adder``
