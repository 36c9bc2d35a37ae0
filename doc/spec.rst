=============================
Arrowroot-TAU specification
=============================

Arrowroot-TAU is the image-atomic unit of a tile-based GPU shader core. It
holds a 16 KB tile (32 x 32 pixels at 128 bits per pixel) in 16 SRAM banks and
executes shader image atomics on it beside the memory: integer add, signed and
unsigned min and max, compare-exchange, and FP32 add, min and max. Every atomic
returns the old value of its word. The GPU has ten shader cores with one unit in
each, and the unit runs on the core clock at 1.1 GHz in ASAP7.

A request carries one half-wave of eight lanes with a single opcode. The
combiner merges the integer lanes that hit one word into a single bank
operation and computes each lane's prefix. The dispatcher splits what is left
into passes with at most one operation per bank and broadcasts each pass to the
four bank partitions. Each bank runs a read-modify-write pipeline of its own,
with forwarding and a one-cycle ALU, so dependent atomics to one word issue on
consecutive cycles. The return assembler gathers the old values, applies the
prefixes and queues the results in acceptance order for the register file.

The tile port fills and resolves the tile at 256 bits per cycle through the
same bank pipelines, so every access to a bank is ordered at the dispatcher. An
AHB-Lite slave on the fabric clock holds a few control and status registers and
reads the event counters of the core domain through a handshake.

The block is built in two levels. Four copies of the bank partition, each with
four bank slices and their macros, sit in a 2 x 2 arrangement around a central
spine. The spine holds the top's own logic: combiner, dispatcher, return
assembler with its four queue macros, tile port, registers and the two flop
stages of a 288-bit feedthrough bus that belongs to the texture unit.

The interface document gives the ports, formats and ordering rules as seen from
outside. The integration notes cover what chip integration needs.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 14 32

   * - Level
     - Module
     - Instances
     - Sign-off name
     - Plan's estimate
   * - top
     - ``tau_top``
     - 1
     - ``tau_top``
     - 20,000 cells of its own (about 11,000 of them flops), 4 queue macros
   * - bank partition
     - ``bank_partition``
     - 4, ``u_part0`` to ``u_part3``
     - ``bank_partition``
     - 24,000 cells, 4 bank macros

Partition p holds banks 4p to 4p+3. Inside it, ``u_bank0`` to ``u_bank3`` are
instances of ``bank_slice``, and slice k holds local bank k. The partition is
instantiated with no parameter override.

All 20 macros are the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one
read port, one write port with a bit mask, 8.36 x 33.6 um, every signal pin on
its left edge on M4, obstructions on M1 to M4). The RTL reaches it only
through the wrapper ``sram_1r1w_128x64``, whose macro instance is ``u_macro``
and whose read and write clocks are both ``clk``. The kit gives one typical
Liberty view and no usable simulation model, so the project keeps its own
model, and every figure that rests on the macro is marked as an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Names
   * - clocks
     - ``core_clk`` (909 ps), ``fab_clk`` (2.5 ns), asynchronous to each other
   * - resets
     - ``rst_core_n`` and ``rst_fab_n``, both active low (see Resets)
   * - modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_mode`` = 1,
       ``scan_en`` = 1)
   * - sizing parameter
     - ``FP_ADDERS`` in ``tau_pkg``, FP32 adders per partition
   * - wrappers
     - ``sram_1r1w_128x64``, ``clock_gate`` (kit cell ``ICGx1_ASAP7_75t_L``),
       ``sync_2ff``, ``reset_sync``
   * - register block
     - ``tau_regs``
   * - top port prefixes
     - ``req_``, ``ret_``, ``tile_``, ``ahb_``, ``ft_``, ``scan_``
   * - partition port prefixes
     - ``cmd_`` (broadcast in), ``rsp_`` (bank data out), ``scan_``, plus
       ``core_clk`` and ``rst_core_n``

Bank partition ports
--------------------

The partition sees the broadcast of one pass per cycle and returns the old row
of each of its banks. In a per-lane field, lane i starts at bit i times the
field width (row at ``[7i +: 7]``, operand at ``[32i +: 32]``).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - the top's synchronized core reset, a synchronous reset at this level
   * - ``cmd_row``
     - in
     - 56
     - row of each lane
   * - ``cmd_chan``
     - in
     - 8
     - channel of each lane
   * - ``cmd_operand``
     - in
     - 256
     - operand of each lane (the group total on a group's first lane, tile
       write data on a beat)
   * - ``cmd_compare``
     - in
     - 256
     - compare value of each lane
   * - ``cmd_opcode``
     - in
     - 4
     - opcode of the pass
   * - ``cmd_kind``
     - in
     - 2
     - ``KIND_NONE``, ``KIND_ATOMIC``, ``KIND_TILE_WR``, ``KIND_TILE_RD``
   * - ``cmd_bank_valid``
     - in
     - 4
     - local bank k takes an operation in this pass
   * - ``cmd_bank_lane``
     - in
     - 12
     - lane picked for local bank k, at ``[3k +: 3]``
   * - ``rsp_data``
     - out
     - 256
     - old row of local bank k at ``[64k +: 64]``, forwarded, registered at E7
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four scan chains (``scan_out`` is tied low in RTL and
       the flow stitches the chains)

For an atomic pass, local bank k takes row, channel, operand and compare of
lane ``cmd_bank_lane[k]``, and ``cmd_opcode`` applies. A tile beat is sent to
the addressed partition only, with ``cmd_bank_valid`` = 4'b1111 and lane 2k
picked for bank k. The beat's row is on lane 2k, and the write data of bank k
is ``{cmd_operand[lane 2k+1], cmd_operand[lane 2k]}``. The other partitions see
``cmd_bank_valid`` = 0. ``rsp_data`` of a bank with no operation in that cycle
is not used, so the slice may hold it or zero it, whichever is cheaper.

Addressing
==========

A request addresses 32-bit words with a 12-bit word address. Seen as a 32 x 32
tile of four-word pixels, the address is ``{y[4:0], x[4:0], c[1:0]}``, with
pixel coordinates x and y and component c. The fields are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Bits
     - Meaning
   * - bank
     - ``{x[2]^y[0], x[1]^y[1], x[0], c[1]}``
     - one of 16 banks, partition = bank[3:2], local bank k = bank[1:0]
   * - row
     - ``{y[4:0], x[4:3]}``
     - one of 128 macro words
   * - channel
     - ``c[0]``
     - 32-bit half of the 64-bit macro word, channel 0 in bits [31:0]

The XOR spreads any aligned 8 x 1, 4 x 2 or 2 x 4 group of pixels, at one
component, over eight different banks. Note that the two channels of one row
are two words in the same bank, so lanes on addresses 0x000 and 0x001 need two
passes.

As a worked example, take word address 0x4D9:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Value
   * - fields
     - y = 9 (01001), x = 22 (10110), c = 1 (01)
   * - bank
     - {x[2]^y[0], x[1]^y[1], x[0], c[1]} = {1^1, 1^0, 0, 0} = 0100 = bank 4
   * - partition, local bank
     - partition 1, local bank 0 (``u_part1.u_bank0``)
   * - row
     - {01001, 10} = 38
   * - channel
     - 1, bits [63:32] of row 38

Tile beats
----------

A tile beat of 256 bits holds the eight consecutive words ``{t[8:0], w[2:0]}``,
w = 0 to 7, where the tile address t is the word address bits [11:3]. The eight
words are the complete rows of four banks in one partition, so a beat never
needs a read-modify-write. Word w is in local bank w[2:1], channel w[0], and
the beat's partition and row follow from t:

* partition ``{t[1]^t[4], t[0]^t[5]}``,
* row ``{t[8:4], t[3:2]}``,
* beat data bits ``[32w +: 32]`` hold word w, so bits ``[64k +: 64]`` are local
  bank k's row with channel 0 in the low half.

The beat that contains word 0x4D9 has t = 0x09B. Its partition is
{1^1, 1^0} = 1 and its row is 38. Words 0x4D8 and 0x4D9 are the row of bank 4
(beat bits [63:0]), 0x4DA and 0x4DB that of bank 5, 0x4DC and 0x4DD that of
bank 6, and 0x4DE and 0x4DF that of bank 7 (bits [255:192]). Word 0x4D9 is
beat bits [63:32].

Operations
==========

Every active lane returns the old value of its word, that is the value before
its own operation and after every operation ordered before it. The opcode is a
4-bit field.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 14

   * - Code
     - Name
     - Stored value (old is the word, op the lane's operand)
     - Combines
   * - 0
     - IADD
     - old + op, modulo 2^32
     - yes
   * - 1
     - SMIN
     - the smaller of old and op as signed 32-bit integers
     - yes
   * - 2
     - SMAX
     - the larger, signed
     - yes
   * - 3
     - UMIN
     - the smaller, unsigned
     - yes
   * - 4
     - UMAX
     - the larger, unsigned
     - yes
   * - 5
     - CMPXCHG
     - op if old equals the lane's compare value, else old
     - no
   * - 6
     - FADD
     - old + op in FP32 as below
     - no
   * - 7
     - FMIN
     - minNum of old and op after flushing, as below
     - no
   * - 8
     - FMAX
     - maxNum of old and op after flushing, as below
     - no
   * - 9 to 15
     - reserved
     - old (nothing is written)
     - yes

The compare value is used by CMPXCHG only. A few integer cases:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 20 26

   * - Opcode
     - Old
     - Operand
     - Compare
     - Stored
   * - IADD
     - 0xFFFFFFFF
     - 0x00000002
     -
     - 0x00000001
   * - SMIN
     - 0x00000001
     - 0xFFFFFFFF
     -
     - 0xFFFFFFFF
   * - UMIN
     - 0x00000001
     - 0xFFFFFFFF
     -
     - 0x00000001
   * - SMAX
     - 0x7FFFFFFF
     - 0x80000000
     -
     - 0x7FFFFFFF
   * - UMAX
     - 0x7FFFFFFF
     - 0x80000000
     -
     - 0x80000000
   * - CMPXCHG
     - 0x00000005
     - 0x00000009
     - 0x00000005
     - 0x00000009
   * - CMPXCHG
     - 0x00000005
     - 0x00000009
     - 0x00000004
     - 0x00000005

FP32 rules
----------

The FP32 operations take old as the first operand and the lane's operand as
the second, so FADD stores old + op. The rules are chosen so that the adder
closes in one cycle and the reference model is short:

* An input that is subnormal is taken as a zero of the same sign.
* The FADD sum is rounded to 24 significant bits, round to nearest even, with
  an unbounded exponent. If the rounded magnitude is below 2^-126 the result is
  a zero of the result's sign. With flushed inputs such a result is always
  exact, so the flush never follows a rounding.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* Any NaN input to FADD, and inf + (-inf), give the canonical quiet NaN
  0x7FC00000.
* An exact zero sum of operands of opposite sign is +0, and (-0) + (-0) is -0.
* FMIN and FMAX are IEEE 754-2008 minNum and maxNum on the flushed operands,
  with -0 below +0. If exactly one operand is a NaN (quiet or signaling) the
  result is the other, flushed operand. Two NaNs give 0x7FC00000.
* The stored value is the flushed value. The returned old value is the word as
  stored, never flushed.

.. list-table:: FADD results
   :header-rows: 1
   :widths: 22 22 22 34

   * - Old
     - Operand
     - Stored
     - Rule
   * - 0x3F800000
     - 0x33800000
     - 0x3F800000
     - tie, rounds to even (down)
   * - 0x3F800001
     - 0x33800000
     - 0x3F800002
     - tie, rounds to even (up)
   * - 0x7F7FFFFF
     - 0x72FFFFFF
     - 0x7F7FFFFF
     - below half an ulp
   * - 0x7F7FFFFF
     - 0x73000000
     - 0x7F800000
     - tie rounds up, overflow to +inf
   * - 0x00C00000
     - 0x80A00000
     - 0x00000000
     - sum below 2^-126 is flushed (IEEE gives 0x00200000)
   * - 0x80C00000
     - 0x00A00000
     - 0x80000000
     - flushed sum keeps its sign
   * - 0x007FFFFF
     - 0x3F800000
     - 0x3F800000
     - subnormal input taken as +0
   * - 0x80000001
     - 0x80000000
     - 0x80000000
     - (-0) + (-0)
   * - 0x40400000
     - 0xC0400000
     - 0x00000000
     - x + (-x) = +0
   * - 0x7F800000
     - 0x3F800000
     - 0x7F800000
     - inf + finite
   * - 0x7F800000
     - 0xFF800000
     - 0x7FC00000
     - inf + (-inf)
   * - 0xFFC00001
     - 0x3F800000
     - 0x7FC00000
     - NaN input, payload and sign dropped

.. list-table:: FMIN and FMAX results
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Old
     - Operand
     - FMIN stores
     - FMAX stores
     - Rule
   * - 0x80000000
     - 0x00000000
     - 0x80000000
     - 0x00000000
     - -0 below +0
   * - 0x7FC00000
     - 0x40000000
     - 0x40000000
     - 0x40000000
     - one quiet NaN
   * - 0x7F800001
     - 0xC0000000
     - 0xC0000000
     - 0xC0000000
     - one signaling NaN
   * - 0x7FC00000
     - 0xFFC00000
     - 0x7FC00000
     - 0x7FC00000
     - two NaNs
   * - 0x00000001
     - 0x3F800000
     - 0x00000000
     - 0x3F800000
     - subnormal stored flushed
   * - 0x7FC00000
     - 0x80000001
     - 0x80000000
     - 0x80000000
     - NaN and a subnormal
   * - 0xFF800000
     - 0x7F800000
     - 0xFF800000
     - 0x7F800000
     - infinities

Reserved opcodes and inactive lanes
-----------------------------------

A half-wave with a reserved opcode writes nothing. Every active lane returns
the current value of its word, and the sticky bit ERROR.OPCODE is set for every
such half-wave that is accepted, even one with mask 0. Lanes of a reserved
opcode to one word combine like integer lanes, so they cost no extra pass, but
lanes on different words of one bank still take a pass each.

A lane whose mask bit is 0 does nothing. Its address, operand and compare value
are ignored, and its ``ret_data`` field is 0.

Combining and prefixes
======================

The active lanes of an IADD, SMIN, SMAX, UMIN, UMAX or reserved half-wave that
have the same word address form one group, which is one bank operation. The
bank applies the group's total operand once (the sum, or the min or max of all
operands). Lane i of the group returns the old value combined with the operands
of the group's lanes below i (an exclusive prefix), so the lowest lane returns
old. The combiner computes each lane's prefix in cycle 2, and the return
assembler applies it to the old value in cycle 9.

For CMPXCHG, FADD, FMIN and FMAX every active lane is a bank operation of its
own. Lanes to one word run in lane order, and each sees the result of the
lanes below it.

Example: word 0x4D9 holds 100 and word 0x4DC holds 10. The first table is an
IADD half-wave, the second an SMIN half-wave.

.. list-table:: IADD, lanes 1, 3 and 6 on word 0x4D9
   :header-rows: 1
   :widths: 20 20 20 40

   * - Lane
     - Operand
     - Returns
     - Note
   * - 1
     - 3
     - 100
     - lowest lane of the group
   * - 3
     - 5
     - 103
     - 100 + 3
   * - 6
     - 7
     - 108
     - 100 + 3 + 5

The bank adds 15 once and stores 115.

.. list-table:: SMIN, lanes 0, 2 and 5 on word 0x4DC
   :header-rows: 1
   :widths: 20 20 20 40

   * - Lane
     - Operand
     - Returns
     - Note
   * - 0
     - 7
     - 10
     - lowest lane
   * - 2
     - 12
     - 7
     - min(10, 7)
   * - 5
     - -3
     - 7
     - min(10, 7, 12)

The bank stores min(10, 7, 12, -3) = -3.

For CMPXCHG lanes 0 and 4 on one word holding 5, both with compare value 5 and
operands 9 and 11, lane 0 returns 5 and writes 9. Lane 4 then sees 9, returns
9 and writes nothing, so the word ends at 9.

Passes
======

A pass issues at most one bank operation per bank. In each pass the dispatcher
picks, for each bank, the lowest pending lane that targets it (for a group,
its lowest lane). The number of passes of a half-wave is the largest number of
bank operations on any one bank, and at least 1. The passes of one half-wave
issue on consecutive cycles when nothing else waits, and each extra pass costs
one cycle. While a half-wave needs more passes the combiner holds and
``req_ready`` falls.

With ``FP_ADDERS`` below 4 a pass also carries at most one FADD per adder. At
2, local banks 0 and 1 of a partition share adder 0 and banks 2 and 3 share
adder 1. At 3, banks 0 and 1 share and banks 2 and 3 have their own. Of two
banks that share an adder, the one whose pending lane is lower goes first. The
choice changes no returned value, because the two operations are on different
words.

A half-wave with no active lane takes one empty pass and one return credit, and
returns its tag with mask 0 and data 0 at the normal latency.

.. list-table:: Pass examples
   :header-rows: 1
   :widths: 34 26 10 30

   * - Half-wave
     - Bank operations
     - Passes
     - Pass contents (lanes)
   * - IADD, lanes 0 to 7 on 0x000, 0x020, 0x040, 0x060, 0x200, 0x220, 0x240,
       0x260 (bank 0, rows 0 to 3 and 16 to 19)
     - 8 on bank 0
     - 8
     - one lane per pass, in lane order
   * - IADD, lanes 0 to 7 on 0x000, 0x004, ... 0x01C (banks 0, 2, ... 14)
     - 1 on each of 8 banks
     - 1
     - all
   * - IADD, lanes 0 to 4 on 0x000, 0x020, 0x004, 0x000, 0x024 (banks 0, 0, 2,
       0, 2), lanes 5 to 7 masked
     - bank 0: group {0, 3} and lane 1, bank 2: lanes 2 and 4
     - 2
     - {0, 3, 2}, then {1, 4}
   * - the same with CMPXCHG
     - bank 0: lanes 0, 1, 3, bank 2: lanes 2, 4
     - 3
     - {0, 2}, then {1, 4}, then {3}
   * - FADD, lanes 0 to 7 all on 0x000
     - 8 on bank 0
     - 8
     - one lane per pass in lane order, on 8 consecutive cycles
   * - FADD, lanes 0 to 7 on 0x000, 0x002, ... 0x00E (banks 0 to 7),
       ``FP_ADDERS`` = 4
     - 1 on each of 8 banks
     - 1
     - all
   * - the same FADD half-wave, ``FP_ADDERS`` = 2
     - 2 per adder
     - 2
     - {0, 2, 4, 6}, then {1, 3, 5, 7}
   * - any opcode, mask 0x00
     - none
     - 1
     - empty pass, tag returned with mask 0

Pipeline
========

Cycle n is the clock period that ends with core_clk edge En. A request is taken
at E0 (``req_valid`` and ``req_ready`` both high), and each stage below
captures its result at the edge that ends its cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 18 75

   * - Cycle
     - Place
     - Work, and the register or macro pin that takes it
   * - 0
     - spine, north end
     - handshake, request input register
   * - 1
     - spine
     - combiner A (address match matrix, bank decode, pairwise operand
       compares)
   * - 2
     - spine
     - combiner B (each lane's exclusive prefix and each group's operand,
       with carry-save sums and one-hot min and max selects)
   * - 3
     - spine centre
     - dispatcher (pass selection, FP adder and credit checks, tile
       arbitration), broadcast register (one set for all four partitions) and
       pass record
   * - 4
     - partition corner
     - partition input register
   * - 5
     - bank slice
     - lane select (8:1), read address into the macro (sampled at E5)
   * - 6
     - bank slice
     - macro read, read data register, row compares for forwarding
   * - 7
     - bank slice
     - forwarding and the one-cycle ALU, result register, old row into the
       partition output register (``rsp_data``)
   * - 8
     - bank slice
     - full-row macro write (sampled at E8), one write stage for every
       operation
   * - 8
     - spine centre
     - gather register takes ``rsp_data`` of all 16 banks
   * - 9
     - spine
     - return crossbar (16:1 per lane), prefix apply, return output register
       or queue
   * - 10
     - north edge
     - ``ret_valid`` is high, and the return is taken at E10 if ``ret_ready``
       is high

The contention-free latency is therefore 10 cycles for every bank. With the
return queue empty and ``ret_ready`` high, ``ret_valid`` is first sampled high
at E10, ten edges after the handshake. The limit is 13 cycles, equal for every
bank. The three spare cycles belong to the floorplan. If the farthest bank
cannot close a stage, a register is added on that path for all 16 banks, so the
latency stays equal for every bank and at most 13.

A half-wave of n passes is returned n - 1 cycles later than a single-pass one,
because its last pass sets the gather. Any further delay comes from the tile
port, from credits or from ``ret_ready``.

Forwarding and the ALU loop
===========================

A bank operation reads its row at E5 and writes the full 64-bit row at E8,
three cycles later. An operation issued 1, 2 or 3 cycles after another one to
the same row therefore cannot see its write in the macro. In its ALU cycle the
later operation takes the row from the results of the operations 1, 2 and 3
cycles ahead of it in the same bank and row, youngest first, and the macro
covers anything older. The row compares are made a cycle early, beside the
macro read, so the ALU cycle only steers the forward multiplexer.

The case of 3 cycles ahead is a read and a write of one row at the same edge.
The macro then returns the old row, and the forwarded result replaces it. A
tile write is a forwarding source like an atomic, and a tile read takes
forwarded rows like an atomic, so a tile read issued right after an FADD to its
row returns the sum.

The bank writes the whole row, with the new channel merged into the forwarded
old row and every mask bit set. A reserved opcode or a failing CMPXCHG leaves
the row unchanged (the slice may write it back as it was).

Back-to-back operations to one word must issue on consecutive cycles, so the
loop from the result register through the forward multiplexer and the ALU back
to the result register closes in one cycle for every opcode, FADD included.
For FADD this is the critical path of the design. The addend is unpacked a
stage early, the forwarded value is kept unpacked (sign, exponent, and
significand with its hidden bit), and the packing and special cases that the
next operation does not need move to the write stage. SLVT cells are allowed
on this loop. The logic budget at SS is about 700 ps, which is 909 ps less
clock-to-output, setup, 27 ps of uncertainty and the 5% OCV derate.

If placed timing shows that the loop cannot close, the fallback is a two-stage
FADD. The dispatcher would then hold every operation that follows an FADD to
the same row by one cycle, atomics and tile reads alike. That fallback misses
the throughput target for FADD chains on one word, and it would stand as a
listed miss.

Tile port
=========

Tile writes and tile reads are accepted into small queues whose ready outputs
come from registers. A beat takes a whole broadcast cycle, with no atomic pass
in it. Tile writes, tile reads and atomic passes share the broadcast cycles
round-robin among those that wait and are allowed to go.

Acceptance sets the order between the two tile ports. An accepted tile access
waits until every older accepted access to the same beat on the other tile
port has issued. If a write and a read are accepted in the same cycle, the read
is the older. Once both have issued, the bank pipeline keeps their order,
because every access reads at E5 and writes at E8 of its own issue cycle.

A tile write is a full-row write in the write stage of four banks. A tile read
passes the read and forwarding stages and leaves on the banks' ``rsp_data``
lanes at E7 like the old row of an atomic. Read data goes into the tile read
buffer, and a tile read issues only with a free entry there. The buffer has
one entry of 256 bits per cycle of the loop from issue to the release of an
entry, about 10, so resolve runs at one beat per cycle while ``tile_rsp_ready``
is high. ``tile_rsp_data`` returns in the acceptance order of the reads.

The order between the tile port and the request port is the order of issue at
the dispatcher. An atomic and a tile access to the same word that both wait may
go in either order, and a tile beat may fall between two passes of one
half-wave.

Return path
===========

A half-wave's first pass issues only with a free return credit. There are 129
credits, one for each of the 128 queue entries and one for the output stage.
A credit is taken by the first pass and given back when the return is taken at
the port.

The return queue has 128 entries. The 256 data bits are held in four
``sram_1r1w_128x64`` macros, two lanes each, and the 18 bits of
tag and mask in a 128 x 18 flop array beside them. An entry bypasses the queue
into the output stage when the queue is empty, which keeps the latency at 10
cycles. A flop prefetch stage after the macros hides their read cycle, so
``ret_valid`` stays high on consecutive cycles while the queue drains.
Returns leave in acceptance order, and ``ret_valid``, ``ret_mask``,
``ret_tag`` and ``ret_data`` stay stable while ``ret_valid`` is high and
``ret_ready`` is low.

Registers
=========

The AHB-Lite slave ``tau_regs`` runs on ``fab_clk``. ID, CTRL and STATUS live
in the fabric domain and need no wait state. ERROR, the five event counters
and the COUNT_CLEAR command of CTRL live in the core domain, and an access to
them waits for a handshake with the core. The interface document lists every register with its reset value and
access type.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Name
     - Domain
     - Content
   * - 0x000
     - ID
     - fabric
     - constant 0x54415501
   * - 0x004
     - CTRL
     - fabric
     - COUNT_EN (synchronized into the core), COUNT_CLEAR (a core command)
   * - 0x008
     - STATUS
     - fabric
     - CORE_RESET and CORE_IDLE, synchronized from the core
   * - 0x00C
     - ERROR
     - core
     - OPCODE, sticky
   * - 0x010 to 0x020
     - ATOMICS, PASSES, EXTRA_PASSES, TILE_BEATS, RETURN_STALLS
     - core
     - 32-bit event counters

A core-domain access uses one four-phase request and acknowledge handshake
with a two-flop synchronizer each way. The fabric half registers the address,
the write flag and the write data, which stay stable while the request is
high, and raises the request. The core half takes the request in the first
core cycle in which it sees it synchronized. In that cycle a read samples the
register into a hold register and a write takes effect at the closing edge,
and the core half raises the acknowledge. The fabric half ends the transfer
when it sees the acknowledge, and drops the request. The core half drops the
acknowledge when the request has fallen, and the fabric half starts a new
handshake only after it has seen the acknowledge low.

The counters count in the core cycles in which the synchronized COUNT_EN is 1.
Their events are ``evt_atomics`` (active lanes accepted, 0 to 8 per cycle),
``evt_pass``, ``evt_extra_pass``, ``evt_tile_beat`` and ``evt_return_stall``,
each registered by the unit that produces it. ERROR.OPCODE is set from
``evt_reserved_op`` whatever COUNT_EN is.

Clocks and crossings
====================

``core_clk`` (909 ps) clocks everything but the register block's fabric half,
which runs on ``fab_clk`` (2.5 ns). The two clocks are asynchronous, and every
signal that crosses between them is listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Direction
     - Crossing
   * - CTRL.COUNT_EN
     - fab to core
     - ``sync_2ff``, a level
   * - core reset state (STATUS.CORE_RESET)
     - core to fab
     - ``sync_2ff`` on the inverted ``rst_core_sync_n``
   * - ``core_idle`` (STATUS.CORE_IDLE)
     - core to fab
     - ``sync_2ff``, a level registered in the core
   * - handshake request
     - fab to core
     - ``sync_2ff``
   * - handshake acknowledge
     - core to fab
     - ``sync_2ff``
   * - address, write flag, write data
     - fab to core
     - not synchronized, stable while the request is high
   * - read data
     - core to fab
     - not synchronized, stable while the acknowledge is high
   * - ``rst_core_n``
     - pin to core
     - ``reset_sync``

The two data buses are the only multi-bit paths between the domains. They are
qualified by the handshake, so they carry a written timing exception and no
synchronizer.

``core_clk`` enters on the north edge at the spine and runs as a balanced trunk
to the die centre. From there four equal branches reach the partitions' clock
pins and the spine's own tree. Each partition builds its own tree, and the top
balances its registers against the insertion delay that the partition's timing
view gives. The macros' clock pins hang on the register tree, not on a tree of
their own. ``fab_clk`` enters on the south edge and has a small tree at the
south end of the spine. Each bank slice gates the clocks of its pipeline
stages with ``clock_gate`` instances, whose test enable is ``scan_en``. A
register behind a gate must either need no reset or have its gate enabled
during reset, because a synchronous reset acts only at a clock edge.

Resets
======

``rst_core_n`` is active low and can be asserted at any time. The
``reset_sync`` instance asserts ``rst_core_sync_n`` at once and releases it
after two core_clk edges. Every core-domain register other than the
synchronizer's own two flops uses ``rst_core_sync_n`` as a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. Datapath registers
that need no reset have none.

``rst_fab_n`` is the fabric's bus reset. The fabric releases it synchronously
to ``fab_clk``, and the fabric domain uses it directly as a synchronous reset.
A second synchronizer would hold the slave in reset one cycle longer than the
bus and drop a transfer in the first cycle after the reset.

No port accepts a transfer while the logic behind it is in reset. Every
valid and ready output (``req_ready``, ``ret_valid``, ``tile_wr_ready``,
``tile_rd_ready``, ``tile_rsp_valid``) comes straight from a register that is
reset to 0. It is low from the first core_clk edge at which
``rst_core_sync_n`` is low, and it can rise one cycle after the release. A
transfer offered in the first cycle in which a ready output is high is taken.
``ahb_hreadyout`` is the exception. AHB-Lite requires it high during the reset
and in the first cycle after it, so it stays high, and the synchronous reset
keeps every register from changing while ``rst_fab_n`` is low.

Core reset alone
----------------

A core reset clears the combiner, the dispatcher, every bank pipeline, the tile
queues, the tile read buffer, the return queue pointers, the credits, ERROR and
the five counters. Every request and tile access that was accepted and not
finished is dropped, and so is every return and tile response still held. The
macros keep their contents, except that a word under an operation or tile write
in flight holds either its value before that access or its value after it.

The fabric domain keeps running. STATUS.CORE_RESET reads 1 two to three
fab_clk cycles after ``rst_core_sync_n`` falls, and 0 again two to three
cycles after it rises. While CORE_RESET is 1 the fabric half of the handshake
is held in reset, and an access to a core-domain register completes at once
with no wait state. A read then returns 0 and a write is dropped. An access
that is waiting when CORE_RESET rises completes in the same way. A core reset shorter
than about two fab_clk cycles may not show in STATUS at all, and then a
waiting access is taken by the core half when it leaves reset.

The feedthrough stages have no reset and keep shifting.

Fabric reset alone
------------------

A fabric reset sets CTRL to 0x00000001 and resets the fabric half of the
handshake and the fabric-side synchronizers, so STATUS reads 0 for the first
two fab_clk cycles after it. The core half of the handshake returns to idle
when it sees the request fall. A core-domain write that was under way may or
may not have taken effect. The core domain and all its traffic carry on, and
counting follows the reset value of COUNT_EN once it has passed the
synchronizer.

An acknowledge left over from a handshake that the reset cut off can still be
high for a few cycles after the reset, while the fabric half's acknowledge
synchronizer restarts at 0. To avoid taking it for a new acknowledge, the
fabric half starts no handshake in the first four fab_clk cycles after a
fabric reset. A core-domain access in those cycles gets wait states. Four
cycles cover the worst case, in which the request falls at the first edge of a
one-cycle reset and the core half needs up to three core_clk cycles to drop
the acknowledge.

Scan
====

The design has full scan. The flow swaps every flop for an SDFH scan flop and
stitches the chains by location, and the RTL only declares the ports. Chains
stay within one clock domain and hold about 1,000 flops or fewer.

* The top has 12 chains of its own. Chains 0 to 10 hold its core_clk flops
  and chain 11 its fab_clk flops.
* Each partition has 4 chains. Partition p's chain j is top chain 12 + 4p + j,
  and its ``scan_in`` and ``scan_out`` are wired straight to the top ports.
* In ``scan_mode`` the reset synchronizer is bypassed, so ``rst_core_sync_n``
  follows the ``rst_core_n`` pin during shift and capture.
* Every clock gate has ``scan_en`` on its test enable, so the gated clocks run
  during shift.

Shift runs both clocks at 100 MHz with ``scan_mode`` and ``scan_en`` at 1. The
macros are not scanned.

Floorplan
=========

The outline is a rectangle with width to height 1.2:1. The four partitions sit
in a 2 x 2 arrangement, the two columns separated by the spine and the two rows
by a plain channel. Plain channels are at most 12 um wide. Request and return
are on the north edge, toward the shader core. The tile port, AHB, the fabric
clock and scan are on the south edge, toward the tile writeback engine. The
feedthrough enters on the west edge and leaves on the east edge.

Sizes
-----

The sizes below are derived from the plan's estimates and the kit's cell and
macro sizes. The first synthesis replaces the plan's estimates with measured
counts, and every derived row is then recomputed from them before the
floorplan scripts take their numbers.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 40 18 42

   * - Quantity
     - Value
     - Source
   * - partition cells
     - 24,000
     - plan's estimate
   * - average cell area, scan flops included
     - 0.15 um2
     - plan's estimate
   * - macro
     - 8.36 x 33.6 um, 280.9 um2
     - kit LEF
   * - scan flop (SDFHx1)
     - 1.35 x 0.27 um, 0.36 um2
     - kit LEF
   * - partition utilization
     - 53%
     - target
   * - top flops
     - 11,000
     - plan's estimate (breakdown below)
   * - top cell area with logic
     - 4,800 um2
     - plan's estimate (11,000 flops at 0.36 um2 plus logic)
   * - partition cell area
     - 3,600 um2
     - 24,000 x 0.15
   * - partition macro area
     - 1,124 um2
     - 4 x 280.9
   * - partition area needed
     - 8,913 um2
     - (3,600 + 1,124) / 0.53
   * - partition outline
     - 93 x 96 um (8,928 um2)
     - from the area needed and the die's ratio
   * - channel between the rows
     - 8 um
     - limit 12 um
   * - spine width
     - 55 um
     - sized for the top at about 53%
   * - edge clearance
     - 2 um per side
     - die less partitions, spine and channel
   * - die
     - 245 x 204 um (1.20:1)
     - 2 x 93 + 55 + 4 by 2 x 96 + 8 + 4
   * - spine area
     - 11,220 um2
     - 55 x 204
   * - top area
     - 5,924 um2
     - 4,800 + 4 x 280.9
   * - spine utilization
     - 53%
     - 5,924 / 11,220
   * - queue macro block
     - 22 x 68 um
     - 2 x 8.36 + 5 um channel by 2 x 33.6
   * - partition pins
     - 865
     - port list, scan included
   * - partition pin edge at two M4 tracks
     - 83 um of 96 um
     - 865 x 2 x 0.048 um

The plan's count of the top's flops is the tag and mask array (2,304), the tile
read buffer (about 2,560), the lane prefixes held from cycle 2 to cycle 9
(about 1,500), the combiner, broadcast and gather registers (about 2,900), the
feedthrough (576) and the output and prefetch stages (about 550), plus the
control, which comes to about 11,000 scan flops. The top is sized from its
flops, because their area alone is more than 20,000 average cells would
take.

Placement
---------

The master partition is the south-west one, placed R0, with its ports on its
east edge close to the die centre, on M4 at two-track spacing or wider. Pins
spill onto its north edge (M5) only if they do not fit. The others are
mirrored (MX north-west, MY south-east, R180 north-east), so every
partition's pins and clock pin are at the same distance from the centre.

Inside a partition the four bank slices are strips parallel to the spine. Each
has its macro at the outer end, with the macro's pin edge facing the slice's
own logic. The broadcast enters at the corner nearest the die centre and
crosses the strips along the channel side, so the farthest strip sets the
pipeline for every bank.

The spine holds, from north to south:

#. the request and return registers,
#. the queue macros as two mirrored pairs whose pin edges face a shared
   pin-access channel of about 5 um, never with the back of one macro against
   the pins of another,
#. the combiner and the dispatcher,
#. the broadcast registers and the feedthrough flops at mid-height,
#. the return gather,
#. the tile port, the registers and the fabric clock tree at the south end.

The partitions use M1 to M5. The top routes signals up to M7 and may run over
the partitions on M6 and M7, which is where the feedthrough crosses. Top pins
over a partition are on M7 on the north and south edges and on M6 on the west
and east edges. Pins on the spine's own stretch of edge may use M5. M8 and M9
carry power.

Power grid
==========

The partition grid has M1 and M2 rails and M5 straps over the cells and the
macros, whose supply pins are M4 rails. Its supply pins are on M5. The top adds
an M8 and M9 mesh over the whole die, with via stacks down to the partitions'
M5 straps and to the rails and straps in the spine.

The static IR drop is at most 3% per rail. The drops of the two levels add, so
the top may lose 2% from the bumps to the partitions' M5 pins and the partition
1% from its pins to its cells. The analysis feeds the top from a bump array at
50 um pitch per net on the M9 straps, and counts 2.5 mW for each of the 20
macros with the logic's power from the workload run.

Timing budgets
==============

The port budgets of the top in the functional mode are external delays. The
table gives what is left inside for the path from the pin to the first
register, or from the last register to the pin, before uncertainty and OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 18 24

   * - Interface
     - Clock
     - External delay
     - Left inside
     - Note
   * - request
     - core_clk
     - 410 ps
     - 499 ps
     - in and out
   * - return
     - core_clk
     - 410 ps
     - 499 ps
     - in and out
   * - tile write, tile read
     - core_clk
     - 365 ps
     - 544 ps
     - in and out
   * - feedthrough
     - core_clk
     - 455 ps
     - 454 ps
     - far neighbours on both sides
   * - AHB
     - fab_clk
     - 1.25 ns
     - 1.25 ns
     - in and out

The partition's budgets are derived at the top. The broadcast register (E3)
drives the partition input register (E4), and the partition output register
(E7) drives the gather register (E8). The top keeps 55% of the period on each
of these two paths for its clock-to-output and the wire across the spine, so
the partition's ``cmd_`` inputs have an external delay of 500 ps and the
``rsp_`` outputs an external delay of 500 ps. Each side thus has 45% of 909 ps
(409 ps) inside the partition. The flat timing run across both levels with
extracted parasitics checks that the two shares add up.

Sizing parameter
================

``FP_ADDERS`` sets the FP32 adders per partition. Four are planned, and 2 to 4
are accepted. At 4 every bank has its own adder. Below 4, two banks share an
adder placed between them, and a pass carries at most one FADD per adder (see
Passes). At 2 the FADD rate halves to four lanes per cycle, while every other
opcode keeps its rate. The parameter lives in ``tau_pkg``, so the partition is
always instantiated without an override.

Verification
============

The specification and a bit-exact SystemVerilog reference model come before
the RTL. The reference model computes every returned value, the stored values,
the pass count of each half-wave and the tile data from this specification.

The self-checking top-level testbench is written from this specification by
someone other than the RTL's author. It drives all ports, checks every return,
tile response and register read against the reference model, and checks the
handshake rules of the interface document. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=review``
     - the failing case of every design review finding
   * - ``+test=conflict``
     - bank conflicts, same-word chains of every opcode (one cycle per extra
       pass), combining, reserved opcodes, all-masked half-waves
   * - ``+test=tile``
     - fill and resolve, tile beats against atomics, a write and a read of one
       beat in either order and in the same cycle, a tile read 1, 2 and 3
       cycles after an FADD to its row
   * - ``+test=backpressure``
     - ``ret_ready`` and ``tile_rsp_ready`` held low until the credits and the
       read buffer are used up, then released
   * - ``+test=reset_core``
     - a core reset alone in mid-traffic, AHB reads during it, an access on
       every port in the first cycle after it
   * - ``+test=reset_fab``
     - a fabric reset alone in mid-traffic, an AHB transfer in the first cycle
       after it
   * - ``+test=workload``
     - a sustained workload that gives the activity for power and prints the
       figures below

The workload run prints ``FIGURE atomics_per_cycle`` (lanes on distinct banks
or combining, every opcode whose rate the sizing parameter does not set, and
FADD too when ``FP_ADDERS`` is 4), the FADD rate on its own, the cycles per
extra pass on same-word chains of each opcode, and the contention-free latency
of every bank with ``FIGURE latency_min_cycles`` and
``FIGURE latency_max_cycles``.

Two small Murphi models check the protocol before its RTL is written. The
message model covers requests, passes, returns, credits and tile beats, and
treats a message that a state does not expect as an error. The bank pipeline
model runs one bank cycle by cycle with the tables of this specification and
only the stalls and forwarding paths stated here. Both check data, order and
deadlock at the smallest size at which requests collide. ``make model`` runs
them outside CI. Their sizes, what they leave out and what they found are
listed with the design review.

Sign-off is the ``signoff`` command, configured for ``bank_partition`` and
``tau_top``. It checks the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, port budgets, the layout checks, the power grid and IR drop. The
project's own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the
flat timing across both levels, and the targets that the command does not
measure.

Targets
=======

RTL freeze has not been declared. The die outline joins the signed-off targets
at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Value
     - Checked by
   * - core clock
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF,
       uncertainty 27 ps setup and 8 ps hold
     - sign-off timing
   * - fabric clock
     - 2.5 ns (400 MHz), asynchronous, uncertainty 75 ps setup and 8 ps hold
     - sign-off timing
   * - modes
     - functional, and scan shift at 100 MHz
     - sign-off timing
   * - port budgets
     - request 410 ps, return 410 ps, tile port 365 ps, feedthrough 455 ps,
       AHB 1.25 ns
     - sign-off timing
   * - latency
     - at most 13 cycles without contention, equal for every bank (10 planned)
     - workload run
   * - throughput
     - 8 atomics per cycle (8.8 G/s) on distinct banks or combining lanes,
       one cycle per extra pass
     - workload run
   * - FADD rate
     - 8 lanes per cycle with ``FP_ADDERS`` = 4, 4 with ``FP_ADDERS`` = 2
     - workload run
   * - partition utilization
     - 53%
     - floorplan check
   * - outline
     - width to height 1.2:1, plain channels at most 12 um
     - floorplan check
   * - routing layers
     - partitions M1 to M5, top up to M7, power on M8 and M9
     - floorplan check
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
     - project script
   * - static IR drop
     - at most 3% per rail, 2% at the top and 1% in the partition, 2.5 mW
       per macro
     - sign-off power grid
   * - scan
     - full scan, chains within one domain of about 1,000 flops or fewer,
       clock gating in each bank
     - floorplan and scan check, shift simulation
   * - cells
     - partition 24,000 and top 20,000 of its own planned, with a sign-off
       setting of twice each as a ceiling
     - sign-off size
