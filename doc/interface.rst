==========================
Arrowroot-TAU interface
==========================

Arrowroot-TAU is seen from outside through five interfaces. The request port
takes one half-wave of eight atomic lanes per cycle, and the return port gives
back the old values in acceptance order. The tile port writes and reads whole
256-bit beats of the tile. An AHB-Lite slave on the fabric clock holds the
registers, and a 288-bit feedthrough bus crosses the block with two flop
stages. This document gives everything that a testbench needs to check the
block from its ports. The specification explains how the design does it.

Ports of tau_top
================

Budgets are the external input or output delays of the functional mode. In a
per-lane field, lane i starts at bit i times the field width, for example
``req_addr[12i +: 12]``.

Request and return ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 9 50

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - 410 ps
     - a half-wave is offered
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - 410 ps
     - the half-wave is taken at this edge if ``req_valid`` is high
   * - ``req_opcode``
     - in
     - 4
     - core_clk
     - 410 ps
     - opcode of every lane
   * - ``req_mask``
     - in
     - 8
     - core_clk
     - 410 ps
     - active lanes, bit i for lane i
   * - ``req_tag``
     - in
     - 10
     - core_clk
     - 410 ps
     - returned with the results
   * - ``req_addr``
     - in
     - 96
     - core_clk
     - 410 ps
     - word address of lane i at ``[12i +: 12]``
   * - ``req_operand``
     - in
     - 256
     - core_clk
     - 410 ps
     - operand of lane i at ``[32i +: 32]``
   * - ``req_compare``
     - in
     - 256
     - core_clk
     - 410 ps
     - compare value of lane i at ``[32i +: 32]``, used by CMPXCHG only
   * - ``ret_valid``
     - out
     - 1
     - core_clk
     - 410 ps
     - a return is offered
   * - ``ret_ready``
     - in
     - 1
     - core_clk
     - 410 ps
     - the return is taken at this edge if ``ret_valid`` is high
   * - ``ret_mask``
     - out
     - 8
     - core_clk
     - 410 ps
     - the request's ``req_mask``
   * - ``ret_tag``
     - out
     - 10
     - core_clk
     - 410 ps
     - the request's ``req_tag``
   * - ``ret_data``
     - out
     - 256
     - core_clk
     - 410 ps
     - old value of lane i at ``[32i +: 32]``, 0 for an inactive lane

Tile port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 9 50

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tile_wr_valid``
     - in
     - 1
     - core_clk
     - 365 ps
     - a write beat is offered
   * - ``tile_wr_ready``
     - out
     - 1
     - core_clk
     - 365 ps
     - the write beat is taken at this edge if ``tile_wr_valid`` is high
   * - ``tile_wr_addr``
     - in
     - 9
     - core_clk
     - 365 ps
     - tile address t (word address bits [11:3])
   * - ``tile_wr_data``
     - in
     - 256
     - core_clk
     - 365 ps
     - word {t, w} at ``[32w +: 32]``
   * - ``tile_rd_valid``
     - in
     - 1
     - core_clk
     - 365 ps
     - a read beat is offered
   * - ``tile_rd_ready``
     - out
     - 1
     - core_clk
     - 365 ps
     - the read beat is taken at this edge if ``tile_rd_valid`` is high
   * - ``tile_rd_addr``
     - in
     - 9
     - core_clk
     - 365 ps
     - tile address t
   * - ``tile_rsp_valid``
     - out
     - 1
     - core_clk
     - 365 ps
     - read data is offered
   * - ``tile_rsp_ready``
     - in
     - 1
     - core_clk
     - 365 ps
     - the read data is taken at this edge if ``tile_rsp_valid`` is high
   * - ``tile_rsp_data``
     - out
     - 256
     - core_clk
     - 365 ps
     - word {t, w} at ``[32w +: 32]``, in the acceptance order of the reads

AHB ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 9 50

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - 1.25 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab_clk
     - 1.25 ns
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - 1.25 ns
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - 1.25 ns
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - 1.25 ns
     - ignored, every access is a full word
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - 1.25 ns
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - 1.25 ns
     - the bus's HREADY, the previous transfer has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - 1.25 ns
     - read data, valid in the last cycle of a read's data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - 1.25 ns
     - low during this slave's wait states, high at all other times
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - 1.25 ns
     - always 0 (OKAY)

Feedthrough, clocks, resets and scan
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 9 50

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ft_in``
     - in
     - 288
     - core_clk
     - 455 ps
     - the texture unit's return bus, west edge
   * - ``ft_out``
     - out
     - 288
     - core_clk
     - 455 ps
     - ``ft_in`` two core_clk cycles later, east edge, no reset
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 909 ps
   * - ``rst_core_n``
     - in
     - 1
     - none
     -
     - core reset, active low, asserted at any time
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - fabric clock, 2.5 ns
   * - ``rst_fab_n``
     - in
     - 1
     - fab_clk
     - 1.25 ns
     - fabric bus reset, active low, released synchronously to ``fab_clk``
   * - ``scan_en``
     - in
     - 1
     - both
     - shift mode
     - scan shift enable, 0 in the functional mode
   * - ``scan_mode``
     - in
     - 1
     - none
     - static
     - 1 in test, 0 in the functional mode
   * - ``scan_in``
     - in
     - 30
     - both
     - shift mode
     - chain inputs, chains 0 to 12 the top's core_clk chains, 13 its fab_clk
       chain, 14 + 4p + j partition p's chain j
   * - ``scan_out``
     - out
     - 30
     - both
     - shift mode
     - chain outputs, numbered as ``scan_in``, inverted for a chain of odd
       length

Handshake rules
===============

The request, return, tile write, tile read and tile response interfaces use
the same valid and ready rules on ``core_clk``:

* A transfer happens at a rising edge at which valid and ready are both high.
* The sender holds valid high and the payload stable from the cycle in which it
  raises valid until the transfer. The block keeps this rule on ``ret_`` and
  ``tile_rsp_``, and a testbench keeps it on ``req_``, ``tile_wr_`` and
  ``tile_rd_``.
* Valid never waits for ready.
* The receiver may raise and lower ready at any time, also while valid is low.
* Every valid and ready output of the block comes straight from a register, so
  no output depends on an input in the same cycle.
* A core reset lowers ``ret_valid`` and ``tile_rsp_valid`` without a transfer.
  This is the one exception to the stability rule.

Request and return
==================

A request is one half-wave: eight lanes with a common opcode and tag, a mask of
active lanes, and per lane a 12-bit word address, a 32-bit operand and a
32-bit compare value. The fields of inactive lanes are ignored. The return
carries the request's tag and mask and, for each active lane, the old value of
its word. The specification gives the opcodes, the FP32 rules and the
combining of lanes with their prefixes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lane i field
     - Bits
   * - word address
     - ``req_addr[12i +: 12]``
   * - operand
     - ``req_operand[32i +: 32]``
   * - compare value
     - ``req_compare[32i +: 32]``
   * - active
     - ``req_mask[i]``, returned as ``ret_mask[i]``
   * - returned old value
     - ``ret_data[32i +: 32]``, 0 for an inactive lane

Returns leave in the acceptance order of the requests. With the return queue
empty and ``ret_ready`` high, a half-wave that needs one pass has
``ret_valid`` first high at the tenth core_clk edge after the edge at which it
was taken, whichever banks it touches. A half-wave of n passes comes n - 1
cycles later. A half-wave with mask 0 takes one pass and returns its tag with
``ret_mask`` and ``ret_data`` at 0.

The block issues the first pass of a half-wave only with a free return credit,
and there are 129 (128 queue entries and the output stage). With ``ret_ready``
held low it takes exactly 132 half-waves, the 129 with credits and three more
in the request pipeline, and then ``req_ready`` stays low until returns are
taken. A credit comes back in the cycle after each return handshake.
``req_ready`` also falls for n - 1 cycles while a half-wave of n passes
issues, so a stream of such half-waves is taken at one per n cycles.

Tile beats
==========

The tile address t is the word address bits [11:3], so a beat holds the eight
words ``{t, w}``, w = 0 to 7, and word w is in bits ``[32w +: 32]`` of
``tile_wr_data`` and ``tile_rsp_data``. A tile write replaces all eight words,
and a tile read returns all eight. For example, the beat with t = 0x09B holds
words 0x4D8 to 0x4DF, and word 0x4D9 is in bits [63:32].

Read data returns in the acceptance order of the reads, with no address or tag.
With ``tile_rsp_ready`` high and nothing else competing for the banks, tile
reads are taken at one beat per cycle. The latency of a tile read is not a
target, and a testbench checks its data and order only. As built,
``tile_rsp_valid`` rises 8 cycles after the ``tile_rd`` handshake when nothing
else waits, and the read buffer holds 8 beats.

Registers
=========

Transfers
---------

A transfer is taken at a ``fab_clk`` edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. The register is the word at
``ahb_haddr[11:2]``. ``ahb_hsize`` is ignored, so a narrow write writes all 32
bits of ``ahb_hwdata``. ``ahb_hresp`` is always OKAY. Read data is on
``ahb_hrdata`` in the cycle in which ``ahb_hreadyout`` ends the data phase,
and in other cycles its value is not defined. A read that directly follows a
write to the same register sees the effect of the write.

Accesses to ID, CTRL and STATUS, and to unmapped addresses, have no wait
state. Unmapped addresses read 0 and ignore writes. Reads and writes of ERROR
and the counters go through a handshake with the core domain, and
``ahb_hreadyout`` is low until it completes. A write to a counter changes
nothing but still takes the handshake. The number of wait states depends on
the phase of the two clocks. With the address phase at fab_clk edge A it is:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Access
     - Wait states
     - Bound
   * - ID, CTRL, STATUS, unmapped
     - 0
     - 0
   * - core-domain read, handshake idle
     - 3 to 4
     - 5
   * - core-domain write, handshake idle (the request rises at A+1, because
       it needs HWDATA)
     - 4 to 5
     - 6
   * - core-domain read right after another core-domain access
     - 5 to 7
     - 9
   * - core-domain write right after another core-domain access
     - 4 to 7
     - 9
   * - core-domain access in the first three fab_clk cycles after a fabric
       reset, or the first after a core reset dropped a request
     - up to 7
     - 9
   * - core-domain read or write behind a COUNT_CLEAR
     - up to 11 (read), up to 12 (write)
     - 15
   * - core-domain access while STATUS.CORE_RESET is 1
     - 0
     - 0

A testbench takes more wait states than the bound as a hang. While
STATUS.CORE_RESET is 1 a read of a core-domain register returns 0 and a write
has no effect.

COUNT_CLEAR is posted. A CTRL write with COUNT_CLEAR set has no wait state.
The slave starts a handshake for the clear as soon as the handshake is idle,
and a core-domain access taken in the CTRL write's data phase goes in the same
handshake. Every later core-domain access waits behind it, so the order on
the bus is kept, and a counter read right after the clear returns 0.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 13 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54415501
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0x00000001 (fabric reset)
     - bit 0 COUNT_EN, the counters count while it is 1. Bit 1 COUNT_CLEAR,
       writing 1 clears all five counters (posted), reads 0. Other bits read
       0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000 for two fab_clk cycles after a fabric reset, CORE_IDLE 0
       for three
     - bit 0 CORE_RESET, the core domain is in reset. Bit 1 CORE_IDLE, no
       accepted request or tile access is unfinished in the core (1 in a core
       reset, from its second core_clk edge if the reset drops work). Both are synchronized into
       ``fab_clk`` and lag the core by two to three fab_clk cycles, or three
       to four for a rise of CORE_IDLE, and CORE_RESET falls later (see
       Registers in reset).
   * - 0x00C
     - ERROR
     - RW1C
     - 0x00000000 (core reset)
     - bit 0 OPCODE, set when a half-wave with a reserved opcode is accepted,
       cleared by writing 1
   * - 0x010
     - ATOMICS
     - RO
     - 0x00000000 (core reset)
     - active lanes accepted, reserved opcodes included
   * - 0x014
     - PASSES
     - RO
     - 0x00000000 (core reset)
     - passes issued, empty passes included
   * - 0x018
     - EXTRA_PASSES
     - RO
     - 0x00000000 (core reset)
     - passes beyond the first of each half-wave
   * - 0x01C
     - TILE_BEATS
     - RO
     - 0x00000000 (core reset)
     - tile beats issued, reads and writes
   * - 0x020
     - RETURN_STALLS
     - RO
     - 0x00000000 (core reset)
     - cycles with ``ret_valid`` high and ``ret_ready`` low

Counters are 32 bits wide and wrap. They count in the core cycles in which
COUNT_EN, synchronized into the core, is 1, so a change of COUNT_EN takes
effect two to three core_clk cycles after its write. ERROR.OPCODE is set
whatever COUNT_EN is. A half-wave is "unfinished" for CORE_IDLE until its
return is taken, a tile write until its row is written, and a tile read until
its response is taken. A tile write that waits for no older tile read of its
beat, and is queued behind no write that does, is written within 10 core_clk
cycles of its handshake.

Registers in reset
------------------

From the first fab_clk edge at which ``rst_fab_n`` is low, ``ahb_hreadyout``
is high, ``ahb_hrdata`` is 0, no register changes and no transfer is taken.
Before that edge ``ahb_hreadyout`` keeps its value, because the reset is
synchronous. ``ahb_hreadyout`` is also high in the first cycle after the
reset, and a transfer whose address phase is in that cycle is taken. A fabric
reset sets CTRL to 0x00000001 and leaves ERROR and the counters as they are. A
core-domain write or COUNT_CLEAR under way may or may not take effect, and a
COUNT_CLEAR that had not yet started is dropped. For the first three fab_clk
cycles after the reset a core-domain access waits, so that an acknowledge left
from a handshake that the reset cut off is not taken for a new one.

A core reset clears ERROR and the counters and leaves CTRL as it is.
STATUS.CORE_RESET rises two to three fab_clk cycles after the core reset
starts. A reset that drops work takes STATUS from 0x0 to 0x3, possibly through
0x1 but never through 0x2, so CORE_IDLE never reports dropped work as done.
From then on core-domain accesses complete at once as given under
Transfers, and a pending COUNT_CLEAR is dropped. An access already waiting, or
one that starts before the fabric has seen the reset, completes with 0, or with
the value already read if the acknowledge had left the core. It ends by the
fifth fab_clk edge after ``rst_core_n`` falls (the sixth if a synchronizer
resolves late). After the release, STATUS.CORE_RESET falls two to three
fab_clk cycles after the fifth core_clk edge after ``rst_core_n`` rises, or
later if the reset cut a handshake whose request the core has not yet seen
low. Until then reads return 0 although the counters already count.

Conflicts and order
===================

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is stated to be free. "Old value" always means the
word's value before the lane's own operation.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - lanes of one half-wave on one word, IADD, SMIN, SMAX, UMIN or UMAX
     - one bank operation with the group's total operand, and each lane
       returns the old value combined with the operands of the group's lower
       lanes
   * - lanes of one half-wave on one word, CMPXCHG, FADD, FMIN or FMAX
     - one operation per lane in lane order, each lane sees the results of
       the lower lanes
   * - lanes of one half-wave on different words of one bank (including the
       two channels of one row)
     - one pass per operation, every update is kept, and the order is not
       visible
   * - two half-waves on one word
     - acceptance order, the later one sees every lane of the earlier one
   * - a half-wave and a tile beat that holds one of its words
     - the order of issue at the dispatcher. When atomic passes, tile writes
       and tile reads all wait, the dispatcher takes them in turn: after an
       atomic pass a tile write, then a tile read, then an atomic pass (the
       rotation starts with atomics after a reset). Seen at the ports the
       order is free, since a port cannot tell when the other accesses
       reached the dispatcher. Each lane's operation falls wholly before or
       after the beat.
   * - a tile beat and the passes of one half-wave
     - free. The beat may fall between two passes of the half-wave. For
       example, with FADD lanes 0 and 1 on one word and a tile write of its
       beat waiting, lane 1 can see the written value while lane 0 saw the
       value before it.
   * - a tile write and a tile read of one beat
     - acceptance order. If both are taken in the same cycle, the read is the
       older and returns the data from before the write.
   * - two tile writes of one beat, or two tile reads
     - acceptance order, the later write's data stays
   * - tile accesses to different beats
     - independent, the order is not visible
   * - completion seen at the ports
     - an access whose return or tile response has been taken before another
       is offered is ordered before it. A tile write has no response, but a
       tile read of the same beat accepted after it responds only after the
       write has reached the banks.
   * - AHB read of a counter against events
     - the read returns the counter as it stands in the core cycle in which
       the core half takes the request. Events of that cycle are counted at
       its closing edge and are not included. A counter read that starts at
       least 10 fab_clk cycles after the last transfer of some work, and after
       STATUS has shown CORE_IDLE at 1 with no new traffic offered, includes
       every event of that work.
   * - COUNT_CLEAR and an event in the core cycle in which the clear is taken
     - the clear wins, and the event is not counted
   * - counter read right after a COUNT_CLEAR
     - a counter read that directly follows the CTRL write goes in the same
       handshake as the clear and returns 0. A later read includes the events
       counted after the clear.
   * - ERROR write of 1 and a reserved opcode in the same core cycle
     - the bit stays set
   * - reserved opcode (9 to 15)
     - nothing is written, every active lane returns the current value, the
       return carries the request's mask, and ERROR.OPCODE is set, even for
       mask 0
   * - half-wave with mask 0
     - one empty pass and one return credit, the tag returns with mask 0 and
       data 0 at the normal latency, and PASSES counts the pass
   * - core reset in mid-traffic
     - every accepted and unreturned half-wave, every unfinished tile access,
       and every return and tile response held in the block is dropped. The
       banks keep their contents, but a word under an operation or tile write
       in flight holds either its value before or its value after that
       access. Ready and valid outputs are low from the first core_clk edge in
       reset.
   * - a transfer at the first core_clk edge after ``rst_core_n`` falls
     - the ready and valid registers reset at that edge, so they are still
       high in the cycle before it. A request or tile beat offered at that
       edge is taken and dropped by the reset. A return or tile response taken
       at that edge is delivered.
   * - first cycle after a core reset
     - ``req_ready``, ``tile_wr_ready`` and ``tile_rd_ready`` rise at the
       third core_clk edge after ``rst_core_n`` rises (the fourth if the rise
       falls within the reset synchronizer's recovery or removal window of an
       edge), and a transfer offered in the first cycle in which ready is high
       is taken
   * - fabric reset in mid-traffic
     - an AHB transfer under way is abandoned, and a core-domain write or
       COUNT_CLEAR under way may or may not take effect. Core traffic and
       counting carry on, and CTRL returns to 0x00000001.
   * - first cycle after a fabric reset
     - ``ahb_hreadyout`` is high, and a transfer in that cycle is taken
   * - stalled return port
     - when the credits run out ``req_ready`` stays low, and tile writes and
       tile reads carry on
   * - stalled tile response port
     - when the read buffer is full tile reads wait, and so does a tile write
       that must follow one of them to its beat, with the writes queued
       behind it. Atomics carry on. A tile access that takes the head of its
       queue as it is accepted and must then wait can hold ``req_ready`` low
       for one cycle.
   * - feedthrough
     - ``ft_out`` is ``ft_in`` two core_clk cycles later, whatever the resets
       or the traffic
