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

The measured counts of the first synthesis are given under Sizes. Partition p
holds banks 4p to 4p+3. Inside it, ``u_bank0`` to ``u_bank3`` are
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
     - minimumNumber of old and op after flushing, as below
     - no
   * - 8
     - FMAX
     - maximumNumber of old and op after flushing, as below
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
* FMIN and FMAX are IEEE 754-2019 minimumNumber and maximumNumber on the
  flushed operands, with -0 below +0 and no invalid flag. If exactly one
  operand is a NaN (quiet or signaling) the result is the other, flushed
  operand. Two NaNs give 0x7FC00000.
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

A pass issues at most one bank operation per bank. The dispatcher works on the
half-wave in E2, where each group is represented by its leader, the lowest
active lane of the group. In every pass it issues each pending leader that has
no lower pending leader in conflict with it. Two leaders are in conflict when
they target the same bank, or, for FADD with ``FP_ADDERS`` below 4, two banks
that share an adder. Each bank (or shared adder) therefore serves its lowest
pending lane, and the number of passes of a half-wave is the largest number of
bank operations on any one bank or shared adder, and at least 1. The passes of
one half-wave issue on consecutive cycles when nothing else waits, and each
extra pass costs one cycle. While a half-wave needs more passes the combiner
holds and ``req_ready`` falls.

With ``FP_ADDERS`` below 4 a pass carries at most one FADD per adder. At 2,
local banks 0 and 1 of a partition share adder 0 and banks 2 and 3 share
adder 1. At 3, banks 0 and 1 share and banks 2 and 3 have their own. Of two
banks that share an adder, the one whose pending lane is lower goes first. The
choice changes no returned value, because the two operations are on different
words. Each adder takes its operands from an E6 operand register of its own,
beside the adder and clocked every cycle. A shared adder's operand register
takes the odd bank's operands when the odd bank has an FADD in its select
cycle, and the even bank's otherwise, so in the ALU cycle the adder holds the
operands of the bank that adds.

Arbitration
-----------

Atomic passes, tile writes and tile reads share the broadcast cycles
round-robin among those that wait and are allowed to go. The order of
preference depends on the last owner:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Last cycle granted to
     - Order of preference
   * - atomic pass
     - tile write, tile read, atomic pass
   * - tile write
     - tile read, atomic pass, tile write
   * - tile read, or reset
     - atomic pass, tile write, tile read

A half-wave may request only if its first pass has a return credit (later
passes need none), and a tile read only with a read buffer credit. A cycle
with no grant keeps the last owner.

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
   :widths: 7 16 77

   * - Cycle
     - Place
     - Work, and the register or macro pin that takes it
   * - 0
     - spine, north end
     - request input register, loaded on acceptance behind a clock gate (no
       skid buffer)
   * - 1
     - spine
     - combiner match: bank, row and channel of each lane, same-word matches
       for the combining opcodes, group leaders, the conflict matrix, and 28
       pairwise operand compares on a key that turns every min and max into an
       unsigned minimum
   * - 2
     - spine
     - combiner prefix: each lane's running fold over the members of its group
       at or below it (a carry-save sum for IADD, a one-hot winner for min and
       max, ties to the lower lane)
   * - 3
     - spine centre
     - dispatcher: the folds are finished with an add, pass selection,
       arbitration and credits, broadcast register (one set for all four
       partitions) and pass record
   * - 4
     - partition corner
     - partition input register
   * - 5
     - bank slice
     - lane select into the select register, read address into the macro
       (sampled at E5)
   * - 6
     - bank slice
     - macro read, forwarding, old-word register
   * - 7
     - bank slice
     - ALU, result register, old row into the partition output register
       (``rsp_data``)
   * - 8
     - bank slice
     - full-row macro write (sampled at E8)
   * - 8
     - spine centre
     - the gather stage captures the partitions' response rows
   * - 9
     - spine
     - the return stage selects each lane's bank and channel, applies its
       prefix and merges, into the return output register or the queue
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

Front end
---------

``req_ready`` is a register. It is set for the next cycle only if a new
request is sure to have a place, that is if E0 will be empty, or E1 will be
empty, or the half-wave in E2 is sure to leave (it needs one pass, has its
credit, and the arbiter serves atomics first). After a core reset it rises in
the third cycle after ``rst_core_n`` rises.

In E3 the group's leader sends the group total to its bank and every other
member keeps its prefix for the return stage. A leader, and every lane of a
non-combining opcode, gets the neutral prefix of its opcode, so it returns the
old word unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Opcode
     - Neutral prefix
   * - IADD
     - 0x00000000
   * - UMIN
     - 0xFFFFFFFF
   * - SMIN
     - 0x7FFFFFFF
   * - UMAX
     - 0x00000000
   * - SMAX
     - 0x80000000

The pass record goes down a clock-gated delay line beside the partitions'
pipeline and meets their response rows at the gather stage. The return
assembler keeps a half-wave's partial entry across tile beats that fall between
its passes, and the entry leaves with the last pass.

Bank pipeline
-------------

Each bank slice gates the clock of every stage register with its own
``clock_gate``. The enable of each gate is in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Edge
     - Register (clock enable)
     - Contents
   * - E4
     - partition input (OR of ``cmd_bank_valid``). The bank valid bits are
       not gated and have a synchronous reset.
     - every ``cmd_`` field
   * - E5
     - select (bank valid and kind not NONE)
     - lane row, channel (0 for a tile beat), operand (for a tile beat the
       words of lanes 2k and 2k+1), compare, opcode, kind
   * - E5
     - macro read, not a register
     - read enable for every operation but a tile write, read address the
       lane row
   * - E6
     - old word (select valid)
     - old word and other word, both forwarded, row, channel, operand,
       compare, opcode, kind, and the unpacked addend (sign, exponent,
       exponent plus and minus one, significand with its hidden bit and the
       subnormal flush, zero, infinity and NaN flags)
   * - E7
     - result and response (old-word valid)
     - new word, other word, row, channel, write flag, and ``rsp_data``, the
       old row in channel order
   * - E8
     - macro write, not a register
     - write enable for a valid atomic with an opcode that is not reserved,
       and for a tile write, full row with every mask bit set
   * - E8
     - hold (result valid)
     - row and written data

Forwarding and the ALU loop
===========================

A bank operation reads its row at E5 and writes the full 64-bit row at E8,
three cycles later. An operation issued 1, 2 or 3 cycles after another one to
the same row therefore cannot see that write in the macro. Every valid
operation, tile reads and reserved opcodes included, yields the row as it
stands after it, and a later operation takes the youngest such row while it
passes from E5 to E6:

* The operation 1 ahead is in its ALU cycle at the same time. Its row and
  channel are compared in that cycle, and its ALU output goes straight into
  this operation's old-word register (same word) or other-word register (other
  channel of the same row).
* Otherwise the macro data is replaced by the row of the operation 2 ahead,
  from its result register.
* Otherwise it is replaced by the row of the operation 3 ahead, from the hold
  register. That operation wrote the macro at the same edge as this one read
  it, so the macro returned the old row.

The macro covers anything older. Matching is by row alone, because every write
is a full row. The bank writes the row with the new channel merged into the
forwarded other word and every mask bit set. A reserved opcode and a tile read
write nothing, and a failing CMPXCHG writes the row back unchanged. A tile
write is a forwarding source like an atomic, and a tile read takes forwarded
rows like an atomic, so a tile read issued right after an FADD to its row
returns the sum.

Back-to-back operations to one word must issue on consecutive cycles, so the
loop closes in one cycle for every opcode, FADD included. It runs from the E6
old-word register through the ALU and the forward multiplexer back into the E6
old-word register. The addend is unpacked in the select cycle, a stage ahead
of the loop, and nothing is deferred to the write stage.

For FADD the loop runs through the adder's own operand register instead. At
the edge at which the adding bank's old-word register takes its forward
multiplexer, the operand register takes the same word: the bank's forward
multiplexer without the sum, picked by bank, with the sum picked in the last
gate. The loop is then the operand register, the adder and one multiplexer;
the adder has no multiplexer on its inputs and no select fanned out to them.
The bank's own old-word register still feeds the other opcodes and the
response. Both registers hold the same word whenever the sum is used: a bank
that adds in its ALU cycle had its FADD in its select cycle one edge before,
when both registers loaded, and a shared adder's other bank had no FADD then,
since a pass carries at most one FADD per adder (see Passes).

The FP32 adder decides the special cases early and picks them in its final
AND-OR. A far path serves an effective add, and an effective subtract with an
exponent difference of 2 or more, or of 1 without cancellation. It aligns with
saturation and uses a 24-bit compound adder (sum and sum plus one), so rounding
to nearest even only picks one of them. A near path serves an effective
subtract with equal exponents or exponents one apart. It forms the candidates
a - b, b - a, a - b/2 and b - a/2 and normalizes with a leading-one
anticipator and a leading-zero count. FMIN and FMAX compare the raw old word,
which gives the same result as comparing the flushed values.

The loop has about 740 ps of logic in 25 gate levels: about 230 ps of exponent
difference, 110 ps of alignment, 175 ps of compound add and 190 ps of case,
sticky, special and forward selects. This is above the budget of about 700 ps
(909 ps less clock-to-output, setup, 27 ps of uncertainty and the 5% OCV
derate), and SLVT cells are allowed on the loop. The placed partition at
``FP_ADDERS`` = 2 misses by 27.3 ps on this loop with an ideal clock (run
record "Partition: four FP32 adders against two").

If the loop cannot close, the fallback is a two-stage FADD. The dispatcher
would then hold every operation that follows an FADD to the same row by one
cycle, atomics and tile reads alike. That fallback misses the throughput
target for FADD chains on one word, and it would stand as a listed miss.

Tile port
=========

Tile writes and tile reads are accepted into two-entry queues whose ready
outputs come from registers. A beat takes a whole broadcast cycle, with no
atomic pass in it, and is arbitrated as given under Passes.

Acceptance sets the order between the two tile ports. Each queue entry notes
the older entries of the other queue that address the same beat and waits
until they have issued. If a write and a read are accepted in the same cycle,
the read is the older. Once both have issued, the bank pipeline keeps their
order, because every access reads at E5 and writes at E8 of its own issue.

A tile beat is broadcast to the addressed partition only, with all four banks
valid, lane 2k picked for bank k and the beat's row ``t[8:2]`` on every lane.
The write data rides on the operand lines. A tile write is a full-row write in
the write stage of four banks, leaves no pass record and uses no read buffer
entry. It reaches the macros 6 cycles after its handshake when nothing else
waits. A tile read passes the read and forwarding stages and leaves on the
banks' ``rsp_data`` lanes at E7 like the old row of an atomic.

Read data goes into the tile read buffer, which is a 256-bit output register
that drives ``tile_rsp_data`` and ``tile_rsp_valid`` and 7 entries behind it,
with 8 credits in all. A returning beat goes straight into the output register
when that is free and the buffer is empty; otherwise it waits in the buffer,
and the output register reloads from the buffer head as it frees. A tile read
issues only with a credit, which is taken at issue and given back at the
``tile_rsp`` handshake. Eight entries cover the eight cycles from a read's
issue to the reuse of its credit, so resolve runs at one beat per cycle while
``tile_rsp_ready`` is high. ``tile_rsp_valid`` is high 8 cycles after the
``tile_rd`` handshake when nothing else waits, and ``tile_rsp_data`` returns in
the acceptance order of the reads.

The order between the tile port and the request port is the order of issue at
the dispatcher. Tile beats and atomics are ordered per bank operation, not per
half-wave. An atomic and a tile access to the same word that both wait may go
in either order, and a tile beat may fall between two passes of one
half-wave.

Return path
===========

A half-wave's first pass issues only with a free return credit. There are 129
credits, one for each of the 128 queue entries and one for the output stage.
A credit is taken by the first pass and given back in the cycle after the
return handshake. A 130th half-wave in flight would overflow the queue.

The 256 data bits of the 128 queue entries are held in four
``sram_1r1w_128x64`` macros, two lanes each, and the 18 bits of tag and mask
in a 128 x 18 flop array beside them. In front of the queue are the output
register, which drives ``ret_*``, and a prefetch register. A new entry goes
straight into the output or the prefetch register when nothing older is stored
and a place is free, which keeps the latency at 10 cycles. Otherwise it is
written into the four macros and the array. The array's place at the write
pointer is also written when an entry goes straight into a register: the
queue is then empty, so that place is free and the next write overwrites it,
and each place's clock-gate enable needs only the entry's valid bit and the
write pointer, not ``ret_ready``. The macros are read one cycle
ahead into whichever register is free, so ``ret_valid`` stays high on
consecutive cycles while the queue drains.

Returns leave in acceptance order, and ``ret_valid``, ``ret_mask``,
``ret_tag`` and ``ret_data`` stay stable while ``ret_valid`` is high and
``ret_ready`` is low. With ``ret_ready`` held low the block takes 132
half-waves, the 129 that hold credits and three more in E0, E1 and E2.

Registers
=========

The AHB-Lite slave ``tau_regs`` runs on ``fab_clk``. ID, CTRL and STATUS live
in the fabric domain and need no wait state. ERROR and the five event counters
live in the core domain, and an access to them waits for a handshake with the
core. The COUNT_CLEAR command of CTRL is posted: the CTRL write completes at
once and the clear rides on the next handshake. The interface document lists
every register with its reset value, access type and wait states.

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
     - COUNT_EN (synchronized into the core), COUNT_CLEAR (a posted core
       command)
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

Handshake
---------

The fabric half (``u_ahb``) and the core half (``u_counters``) share one
four-phase request and acknowledge handshake with a two-flop synchronizer each
way. The command (register select, ERROR clear, counter clear) is loaded at the
edge at which ``hs_req`` rises and held until the next rise. A new request
starts only when the request and the synchronized acknowledge are both low,
STATUS.CORE_RESET is 0, and a three-cycle drain has run out. The drain
restarts after a fabric reset and after a request that a core reset dropped,
so that a late acknowledge of the dropped request is waited out rather than
taken for the next access.

The core half acts once, in the first cycle in which the synchronized request
is high and its acknowledge low. In that cycle it clears the counters if asked
(that cycle's events are dropped), clears ERROR if asked (a reserved opcode in
the same cycle wins over the clear), loads the read data, and raises the
acknowledge. A counter read in a command that also clears returns 0. The
acknowledge falls one edge after the request is seen low.

A core-domain write needs HWDATA, so its request rises one fabric cycle later
than a read's. A CTRL write updates COUNT_EN at the end of its data phase, and
COUNT_EN reaches the counters two to three core_clk edges later. A write to a
read-only counter goes through the handshake and changes nothing.

The handshake relies on the core clock being fast enough. Three core periods
plus the synchronizer's clock-to-output and setup must be less than two fabric
periods, which holds for a core period below about 1.6 ns. At 909 ps the
margin is about 2 ns.

Counters
--------

The counters count in the core cycles in which the synchronized COUNT_EN is 1.
ERROR.OPCODE is set from ``evt_reserved_op`` whatever COUNT_EN is. Every event
is registered by the unit that produces it:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Timing
   * - ``evt_atomics``
     - number of active lanes (0 to 8), in the second cycle after acceptance
   * - ``evt_reserved_op``
     - one pulse per half-wave with a reserved opcode, in the second cycle
       after acceptance
   * - ``evt_pass``, ``evt_extra_pass``
     - atomic passes (empty ones included) and passes beyond a half-wave's
       first, in the cycle after issue
   * - ``evt_tile_beat``
     - tile beats, in the cycle after issue
   * - ``evt_return_stall``
     - one cycle after a cycle with ``ret_valid`` high and ``ret_ready`` low
   * - ``core_idle``
     - 1 in reset (from its second core_clk edge if the reset drops work),
       and while nothing is in flight in the request pipeline, the pass
       records, the credits, the tile queues and the read buffer

Clocks and crossings
====================

``core_clk`` (909 ps) clocks everything but the register block's fabric half,
which runs on ``fab_clk`` (2.5 ns). The two clocks are asynchronous, and every
signal that crosses between them is listed here (instance names under
``u_regs``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Direction
     - Crossing
   * - ``u_ahb.count_en`` (CTRL.COUNT_EN)
     - fab to core
     - ``u_counters.u_sync_count_en``, a level
   * - ``u_ahb.hs_req``
     - fab to core
     - ``u_counters.u_sync_req``
   * - ``u_ahb.hs_sel``, ``hs_error_clear``, ``hs_count_clear``
     - fab to core
     - not synchronized, stable while the request is high and qualified by
       ``u_sync_req``
   * - ``u_counters.hs_ack``
     - core to fab
     - ``u_ahb.u_sync_ack``
   * - ``u_counters.hs_rdata``
     - core to fab
     - not synchronized, into ``u_ahb.ahb_hrdata``, stable while the
       acknowledge is high and qualified by ``u_sync_ack``
   * - ``u_counters.core_reset`` (STATUS.CORE_RESET)
     - core to fab
     - ``u_ahb.u_sync_core_reset``
   * - ``core_idle`` from ``u_dispatcher`` (STATUS.CORE_IDLE)
     - core to fab
     - ``u_ahb.u_sync_core_idle``, a level registered in the core, whose rise
       STATUS takes only after two fab_clk cycles at 1
   * - ``rst_core_n``
     - pin to core
     - ``reset_sync``

The command fields and the read data are the only multi-bit paths between the
domains. They are qualified by the handshake, so they carry a written timing
exception and no synchronizer.

``fab_clk`` enters on the south edge and has a small tree at the south end of
the spine. Each bank slice gates the clocks of its pipeline stages with
``clock_gate`` instances, whose test enable is ``scan_en``. A register behind a
gate must either need no reset or have its gate enabled during reset, because a
synchronous reset acts only at a clock edge.

Core clock tree
---------------

``core_clk`` enters on the north edge at the spine's centre line. A buffer at
the port drives a trunk straight south to the die centre, on the clock layers
with a rule of double width and spacing. At the centre one buffer feeds a
branch buffer beside each partition's clock pin, and a second one feeds four
quadrant buffers in the spine. Each quadrant feeds the taps of its four
regions: the north and south bands are cut into four regions each along their
length, and the spine into two columns of four. Every path from the port to a
top register passes the same six stages:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Cell
     - Placed at and driving
   * - port buffer
     - BUFx16f
     - the port; the trunk, 104 um to the centre
   * - centre buffers
     - BUFx24, BUFx16f
     - the die centre; the four quadrant buffers (about 60 um each), and the
       four partition branch buffers (40 um each), which drive the pins
   * - quadrant buffer
     - BUFx16f
     - halfway between the centre and its taps; four region taps, up to
       140 um away
   * - region tap
     - BUFx16f
     - among its region's branch buffers; at most 16 of them
   * - region branch
     - BUFx12
     - among its roots; at most 16 group roots
   * - group root
     - ICGx2 to ICGx5, or BUFx8
     - among its registers; at most 20 registers within 24 um

A clock gate sits at the root of its own group. A gate whose registers lie in
more than one region is copied, one copy a region, and split further within a
region so that each copy clocks at most 20 registers within 24 um. The copies
share the gate's enable and test enable, and each is sized by its load: ICGx2
up to five registers and one drive step for every five more, up to ICGx5. The
price is a wider enable net, which the repair after the tree buffers. The
registers that no gate drives get root buffers in the same way, and each
queue macro a BUFx16f for its two clock pins (25 fF each). Every group thus has the same depth, and two
registers of one region share the path down to their region tap, or to their
branch where they are close.

We derive the target from the die and the kit's buffer delays. A stage of
this tree takes 30 to 40 ps at SS on the 20 to 60 fF it drives, and the clock
wire as estimated (about 19 ohm and 0.17 fF per um) adds up to 15 ps for each
100 um of a branch on top of the load it puts on its driver. The longest path
runs 104 um down the trunk and about 190 um from the centre to an end of the
north band, so six stages and about 300 um of wire give 260 to 300 ps at SS
to the top's registers. A partition pin is three stages and 145 um from the
port, about 130 ps, and the partition's registers follow one insertion delay
of its timing view later (the mean of the view's earliest and latest clock
tree paths, 199 ps at SS for the routed views). The top's target insertion
delay is the later of the two, 330 ps at SS. The earlier side is delayed to
it by small buffers: ahead of the spine's centre buffer or of the partition
branch buffers, then ahead of the region taps, then ahead of group roots more
than 10 ps early. As the partition's tree gets shallower, only the delay ahead
of its branch buffers grows.

The skew target is 40 ps across every ``core_clk`` register clock pin at SS
(20 ps either side of the mean): the balance leaves each group within 10 ps of
the target, and a root's own spread over at most 24 um and its size add about
10 ps more. Port registers then stay well inside the 45.5 ps (5% of the
period) that sign-off allows them from the mean. Below a region tap a pair of
registers has about 100 to 130 ps of clock path of its own, so the 5% derates
cost such a path about 10 to 13 ps, against 50 ps on the earlier tree, whose
groups shared nothing but the port. The clock slew at a register clock pin is
at most 60 ps at TT.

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
Because the ready registers reset at an edge, a transfer offered at the first
core_clk edge after ``rst_core_n`` falls still sees ready high, and the reset
drops it. ``ahb_hreadyout`` is the exception to the rule. AHB-Lite requires it
high during the reset and in the first cycle after it, so it is set at the
first fab_clk edge with ``rst_fab_n`` low and stays high, and the synchronous
reset keeps every register from changing while ``rst_fab_n`` is low.

Core reset alone
----------------

At the first core_clk edge with ``rst_core_sync_n`` low the combiner, the
dispatcher, every bank pipeline, the tile queues, the tile read buffer, the
return queue pointers, the credits, ERROR, the five counters and the
acknowledge are cleared, and the core half's reset flag rises. Every request
and tile access that was accepted and not finished is dropped, and so is every
return and tile response still held. The macros keep their contents, except
that a word under an operation or tile write in flight holds either its value
before that access or its value after it.

The fabric domain keeps running. STATUS.CORE_RESET rises two to three fab_clk
cycles after the core reset starts. From then on a core-domain access
completes at once with no wait state, a read returns 0, and writes and pending
COUNT_CLEARs are dropped. A handshake in flight completes with 0, or with the
value already read if the acknowledge had left the core. It ends by the fifth
fab_clk edge after ``rst_core_n`` falls (the sixth if a synchronizer resolves
late). An access that starts before the fabric has seen the reset completes
with 0 within the same bound.

The core half keeps its reset flag high after the release until it has seen
the request low, so the fabric always learns of a core reset. STATUS.CORE_RESET
falls two to three fab_clk cycles after the fifth core_clk edge after
``rst_core_n`` rises, or later if the reset cut a handshake whose request the
core has not yet seen low. Until then reads return 0 although the counters
already count. The core's copy of COUNT_EN is 0 for the first two core cycles after the release, so no
event is counted in them.

The feedthrough stages have no reset and keep shifting.

Fabric reset alone
------------------

From the first fab_clk edge with ``rst_fab_n`` low, HREADYOUT is 1, HRDATA is
0, CTRL is 0x00000001, and the request, a pending clear and a waiting access
are cleared. Nothing changes while the reset is held. In the part of a cycle
before that first edge HREADYOUT keeps its old value, because the reset is
synchronous. In the first cycle after the release HREADYOUT is high and a
transfer there is taken. STATUS reads 0 for the first two cycles after the
release, while its synchronizers refill, and CORE_IDLE for the first three.

A handshake in flight is abandoned. The core half may still carry it out, so
an interrupted ERROR write or COUNT_CLEAR may or may not take effect, and a
COUNT_CLEAR that had not yet started is dropped. The core half returns to idle
when it sees the request low. The core domain and its traffic carry on,
counting goes on, and COUNT_EN returns to 1.

Scan
====

The design has full scan. The flow swaps every flop for an SDFH scan flop and
stitches the chains by location, and the RTL only declares the ports. Chains
stay within one clock domain and hold fewer than 1,000 flops.

* The top has 14 chains of its own (``SCAN_TOP_CHAINS``). Chains 0 to 12 hold
  its core_clk flops and chain 13 its fab_clk flops.
* Each partition has 4 chains of 689 flops. Partition p's chain j is top
  chain 14 + 4p + j. Its ``scan_in`` is wired straight to the top port, and
  its ``scan_out`` passes through the top's end register for that port.
* Every chain ends on an end register, an SDFHx1 beside its ``scan_out`` port
  that is clocked by the root net of the chain's clock. The port's output
  path then starts next to the port, wherever the chain's last flop was
  placed. The end register's D is tied low, so it serves scan alone and the
  port is quiet in functional mode. A chain through a partition has two of
  them, the partition's and the top's.
* The top has ``SCAN_CHAINS`` = 30 scan inputs and outputs.
* The SDFH cell has only an inverted output, so a chain's ``scan_out`` is the
  inverse of its last bit when the chain's length is odd. The flow writes each
  chain's order and inversion to ``scan_chains.txt``. The top's list gives a
  partition chain's port as a chain of one flop (its end register), and the
  shift simulation adds the partition's chain in front of it.
* In ``scan_mode`` the reset synchronizer is bypassed, so ``rst_core_sync_n``
  follows the ``rst_core_n`` pin during shift and capture. The
  synchronizer's two flops are on no chain, and their state reaches no
  register while ``scan_mode`` is 1, so shift mode does not check their
  removal from the pin. Every other register behind the pin keeps its hold
  check.
* Every clock gate has ``scan_en`` on its test enable, so the gated clocks run
  during shift.

Shift runs both clocks at 100 MHz with ``scan_mode`` and ``scan_en`` at 1. The
macros are not scanned.

``scan_en`` reaches its SE pins through a buffer tree that the flow builds
from the globally placed pins, at both levels. The pins are halved across the
longer side of their spread until a cluster holds at most 24 of them, and a
BUFx8 at each cluster's centroid drives it. Those buffers are clustered in the
same way, by eight in the partition and by four at the top, whose spine and
bands are long and narrow, and so on up to a root beside the ``scan_en`` port.
At the top the last sixteen or fewer lie across the die, so they are paired up
to a single one. The clock tree builder later moves each clock gate to the
centroid of the registers that it gates, and clones it beside a far group of
them. So a clock gate's SE pin gets a BUFx8 of its own in the middle of the
spread of its registers, which takes the pin's place in the clusters. At the
top the gate is also moved to its registers' centroid at once, since placement
repair would otherwise put a repeater on the gate's net towards the spot that
the gate leaves. Later repair may not resize or remove the tree's buffers.
Each SE pin then sees a short net with at most 24 loads, where repair alone
had strung BUFx24 buffers across the partition with up to 166 SE pins each.

At the top, every scan port has a BUFx2 beside it: ahead of the first flop
or the partition's pin on ``scan_in``, and behind the end register on
``scan_out``.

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

The first synthesis (commit feebaf4 and its parent) replaces the plan's
estimates with measured counts. Cell counts include the macros and clock
gates unless a column says otherwise.

.. list-table:: Cells per level
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - Plan's estimate
     - First synthesis
   * - ``bank_partition``, ``FP_ADDERS`` = 4
     - 24,000 cells
     - 34,869 cells (2,750 flops, 17 clock gates, 4 macros)
   * - ``bank_partition``, ``FP_ADDERS`` = 2
     - 24,000 cells
     - 26,610 cells (2,752 flops, 17 clock gates, 4 macros)
   * - ``tau_top``, own cells
     - 20,000 cells, about 11,000 of them flops
     - 53,246 cells flat (12,778 flops with the 2 reset synchronizer flops,
       154 clock gates, 4 macros), ABC's default script at 750 ps. The
       least-delay script gave 70,858.
   * - whole block, ``FP_ADDERS`` = 4
     - 116,000 cells
     - about 193,000 cells
   * - whole block, ``FP_ADDERS`` = 2
     - 116,000 cells
     - about 160,000 cells

In the partition, a hierarchical quick map at ``FP_ADDERS`` = 4 gives 2,767
cells for each ``bank_slice`` (of which the ALU 577, ``fp32_minmax`` 269 and
``fp32_unpack`` 67) and 3,195 for each ``fp32_add``. The top's units, from a
hierarchical area map, are:

.. list-table:: Cells per unit of the top
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells without clock gates
     - Flops
   * - ``tau_req_input``
     - 706
     - 638
   * - ``tau_combiner_match``
     - 5,425
     - 722
   * - ``tau_combiner_prefix``
     - 8,986
     - 968
   * - ``tau_dispatcher``
     - 7,984
     - 1,010
   * - ``tau_return_assembler``
     - 14,878
     - 3,076
   * - ``tau_return_queue`` (and 4 macros)
     - 8,690
     - 2,897
   * - ``tau_tile_port``
     - 6,730
     - 2,632
   * - ``tau_feedthrough``
     - 576
     - 576
   * - ``tau_regs``
     - 1,028
     - 258

The counts are high against the estimate because ABC maps the partition for
the least delay, which the FADD loop needs. The partition's cell area is about
3,600 um2 of logic, close to the plan's. Both settings of the sizing parameter
are far above the 116,000 cells of the requirements, and ``FP_ADDERS`` = 2
gives the nearer total (see Sizing parameter).

.. list-table:: Floorplan at ``FP_ADDERS`` = 2
   :header-rows: 1
   :widths: 36 30 34

   * - Quantity
     - Value
     - Source
   * - partition cells and macros
     - 4,296 um2
     - scan netlist
   * - partition utilization
     - 53%
     - target
   * - partition core
     - 88.614 x 91.530 um
     - sized at 53%
   * - partition die
     - 90.774 x 93.690 um
     - core and a 1.08 um edge
   * - partition placed utilization
     - 58%
     - placed run, after repair
   * - top die
     - 260.172 x 216.810 um (1.2:1)
     - placed run with an earlier top netlist
   * - spine between the partition columns
     - 78.624 um
     - same run
   * - bands along the north and south edges
     - 10.8 um
     - same run
   * - channel between the partition rows
     - 7.83 um
     - same run, limit 12 um
   * - top cells
     - 9,457 um2 on 17,158 um2 of rows (55.1%)
     - same run
   * - queue macro block
     - 22 x 68 um
     - 2 x 8.36 + 5 um channel by 2 x 33.6 um

The top's floorplan script sizes its own region (the spine between the
partition columns, and bands along the north and south edges) for the scan
netlist's cells and the queue macros at 48%, because repair and the clock tree
add a tenth to a fifth, and derives the die from that region, the four
partitions and the 1.2:1 ratio. The top's die above is from the placed run of
an earlier top netlist and is recomputed when the top is placed again.

Placement
---------

The master partition is the south-west one, placed R0, with its ports on its
east edge close to the die centre, on M4 at three-track spacing (0.144 um)
from the north-east corner down. The east edge holds 636 pins at that
spacing, so the last 229 (most of the response and the scan chain ends)
continue on the north edge on M5 at four-track spacing (0.192 um), from the
same corner westward to x = 42 um, clear of the M5 supply straps. The wider
spacing there leaves room for the response registers and their port buffers
in the rows below. That stretch faces the channel
between the partition rows beside the spine, where the top reaches the pins
from the channel or from M6 above. At two-track spacing every second M4 track
of the east edge carried a pin, the rows behind the pins filled to 88%, and
the detailed router left its markers there. The others are mirrored (MX
north-west, MY south-east, R180 north-east), so every partition's pins and
clock pin are at the same distance from the centre.

Inside a partition the four macros stand in two columns against the west
(outer) edge, banks 0 and 1, which share a floating-point adder, in the east
column and banks 2 and 3 in the west one, each with its pin edge facing east
into the logic. The east two thirds of the core are free of macros, so the
broadcast and the response leave the pin edge over its whole height: no
horizontal layer below M5 crosses a macro, and with one macro to each quarter
of the core along the south edge the pins beside the easternmost macro
overflowed global routing (``runs/partition_macro_floorplan.rst``).

Partition clock tree
--------------------

The partition's tree follows its data flow. A root buffer stands beside the
clock pin at the north end of the east edge and drives three branch buffers:
one for each pair of banks that shares an FP32 adder (banks 0 and 1, banks 2
and 3), at the centre of the pair's registers, and one for the input register.
A pair's branch carries the clock gates and the few ungated registers (stage
valid bits) of both its banks and the pair's adder operand register. A path from one
bank through the shared adder into the other therefore shares its clock path
down to the branch buffer, and only the gate and its leaf tree take the 5%
derates. Each gate stands at the centre of its own registers as the root of
their leaf tree, which the tree builder makes from BUFx4 to BUFx12 in clusters
of at most 16 sinks within 20 um. Every register file is clocked from its
pair's branch by a buffer beside its clock pins, a gate and a leaf level ahead
of the registers that write it. Its inputs need 50 ps of hold, which the early
clock gives them, and its read address and write data have the setup to spare.

The insertion delay follows from the die and the buffers. At SS a BUFx12 takes
37 ps into 23 fF and 48 ps into 46 fF (Liberty, 20 ps input slew). M5 has 19.3
ohm and 0.17 fF per um, so the trunk of up to 100 um from the corner to a
pair's centre adds about 16 ps of wire delay and 17 fF of load. A bank
register lies behind five cells (root, branch, gate and two leaf levels),
about 210 ps. The input register's 598 flops stand along the whole east edge,
and their leaf tree needs a third level, which brings it to about 220 ps. The
bank registers are set 30 ps after the input register (below), so their mean
arrival lands between 240 and 270 ps. The targets at SS, with placement
parasitics, are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Target
   * - bank registers' mean arrival
     - 270 ps or less
   * - input register's mean arrival
     - 30 ps before the bank registers'
   * - a pair's adder operand register
     - 30 ps before its pair's banks
   * - groups of one pair (a gate or the ungated registers), the adder
       operand register aside
     - within 15 ps of each other
   * - clock slew
     - 60 ps at TT (sign-off limit)

Small delay buffers ahead of the early gates balance the groups of a pair, and
buffers ahead of a pair's branch buffer set the pair against the input
register, so the delay that balancing adds lies on the pair's common path. A
pair's adder operand register starts the longest paths, through the adder
into both banks' result, old-word and other-word registers, so it leads its
pair as a useful skew; its own loop through the adder starts and ends in the
one group. The input register leads because
the top launches the broadcast early (see Timing budgets). The lead is held to
30 ps because the input and response registers are port registers, which
sign-off holds to within 5% of the period (45.5 ps) of the mean arrival, and
the groups' own spread and the response registers' place above the mean take
the rest.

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
an M8 and M9 mesh over the whole die. On each layer a VSS and a VDD strap,
1.6 um wide and 1.1 um apart, repeat every 5.4 um. The mesh drops onto every
M5 supply strap of a partition through a full stack of cuts wherever an M8
strap of its net crosses it. In the spine the stacks keep four rows of cuts,
and over the queue macros six, because a stack as tall as the M8 strap cuts
every M6 track under it. The queue macros also get M5 straps at twice the
spine's density.

The static IR drop is at most 3% per rail. The drops of the two levels add, so
the top may lose 2% from the bumps to the partitions' M5 pins and the partition
1% from its pins to its cells. The analysis feeds the top from a bump array at
50 um pitch per net on the M9 straps, and counts 2.5 mW for each of the 20
macros with the logic's power from the workload run.

The budget sets the mesh. At the workload's 248 mW the block draws 354 mA per
rail, about 18 mA for each of the 20 VDD bumps, so the top's 14 mV allow about
0.8 ohm from a bump to the far side of its 50 x 50 um cell. A layer of straps
of width w at a pitch p per net spreads current like a sheet of
R x p / w: 1.35 ohm a square for M8 and M9 (0.401 ohm a square) at 5.4 um and
1.6 um, against 2.7 at the 10.8 um pitch of the first layout, which lost 3.0%
at the spine's cells. The stacks cost little: a partition's 62 mA per rail
enters through 17 M5 straps and about 17 stacks on each, so 0.2 mA a stack of
about 1.4 ohm, and a four-row stack in the spine carries about 0.15 mA at about
7 ohm. A 128x64 macro draws about 12 mA, which is why its stacks are larger.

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
the partition's ``cmd_`` inputs have a maximum external delay of 500 ps and
the ``rsp_`` outputs a maximum external delay of 500 ps. Each side thus has
45% of 909 ps (409 ps) inside the partition.

The minimum external delays come from the top's measured clocks. Like every
port budget they count from the mean clock arrival at the partition's
registers. Flat timing of the routed top and partition of commit 5a7b66a,
with extracted parasitics, shows the top clocking its broadcast registers
well before the partition's registers. At FF the broadcast register of
``cmd_bank_lane[9]`` of ``u_part2`` is clocked 313 ps after the root, the mean
of that copy's registers 390 ps after it, and its input register, behind the
input register's clock gate, 422 ps after it. Each input group's minimum is
the earliest arrival of the group at any of the four copies, against that
copy's mean, rounded down to 5 ps, and at most the 25 ps that the
partition's sign-off configuration allows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Earliest at the top (FF)
     - Minimum external delay
   * - ``cmd_bank_lane``
     - -35.4 ps
     - -40 ps
   * - ``cmd_chan``
     - -28.3 ps
     - -30 ps
   * - ``cmd_compare``
     - -22.7 ps
     - -25 ps
   * - ``cmd_operand``, ``cmd_row``, ``cmd_opcode``
     - -17.0 ps
     - -20 ps
   * - ``cmd_bank_valid``
     - -5.0 ps
     - -10 ps
   * - ``cmd_kind``
     - -0.2 ps
     - -5 ps
   * - ``rst_core_n``
     - 64.7 ps
     - 25 ps
   * - ``scan_in``
     - 20.6 ps
     - 15 ps
   * - ``rsp_data``, ``scan_out`` (outputs)
     - 51.3 ps
     - 0 ps

A negative minimum means that the data may change before the partition's mean
clock edge. The partition meets it by clocking its input register 30 ps (SS)
ahead of its bank registers (Partition clock tree) and by giving each data
input a hold buffer (HB4xp67, 31 ps at FF) as its port buffer. What is left
goes to hold repair, because the port-skew limit bars a larger lead. The top
should clock its broadcast registers at the partition's mean arrival, which
would raise every minimum here by about 75 ps.

The same flat timing shows the top breaking the maxima: inputs arrive up to
843 ps after the mean (``cmd_compare[150]`` of ``u_part3``) and outputs are
needed up to 710 ps before the next edge (``rsp_data[119]`` of ``u_part1``),
against 500 ps. These are the top's own misses, on its unfinished route and
its 600 ps deep tree, and the maxima stay. ``make check-budgets`` recomputes
every port's figures from the sign-off exports of both levels and fails
while any budget in the partition's SDC is looser than what the top gives.
The flat timing run across both levels checks that the two shares add up.

Sizing parameter
================

``FP_ADDERS`` sets the FP32 adders per partition, and 2 to 4 are accepted. At
4 every bank has its own adder. Below 4, two banks share an adder placed
between them, and a pass carries at most one FADD per adder (see Passes).

``tau_pkg`` sets ``FP_ADDERS`` = 2. With four adders the block came to about
193,000 cells and with two to about 160,000 (see Sizes), so two gives the total
nearest the 116,000 cells of the requirements. The workload's FADD rate is then
4.04 atomics per cycle (8.00 with four adders), and every other opcode keeps
8.00. The parameter lives in ``tau_pkg``, so the partition is always
instantiated without an override.

Verification
============

The specification and a bit-exact SystemVerilog reference model come before
the RTL. The reference model computes every returned value, the stored values,
the pass count of each half-wave and the tile data from this specification.

Testbench
---------

The self-checking top-level testbench is written from this specification by
someone other than the RTL's author. It drives all ports, checks every return,
tile response and register read against the reference model, and checks the
handshake rules of the interface document. It is built with Verilator and run
from the repository root with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``ops``
     - every opcode against the reference model, with the hand-typed FP32
       vectors of ``tests/cases`` in both operand orders
   * - ``combine``
     - combining groups of every combining opcode and their prefixes
   * - ``conflict``
     - bank conflicts, same-word chains of every opcode (one cycle per extra
       pass), reserved opcodes, half-waves with mask 0
   * - ``tile``
     - fill and resolve, tile beats against atomics, a write and a read of one
       beat in either order and in the same cycle, a tile read 1, 2 and 3
       cycles after an FADD to its row, the round-robin order
   * - ``backpressure``
     - ``ret_ready`` held low until all 129 credits are used, then high for
       one cycle, and ``tile_rsp_ready`` held low until the read buffer is
       full, with nothing lost, then the ``stall_credit`` streams
   * - ``review``
     - the failing case of every design review finding
   * - ``reset_core``
     - a core reset alone in mid-traffic, AHB accesses during it, an access on
       every port in the first cycle after it
   * - ``reset_fab``
     - a fabric reset alone in mid-traffic, an AHB transfer in the first cycle
       after it
   * - ``regs``
     - the register map, wait states, back-to-back and burst transfers,
       COUNT_EN, COUNT_CLEAR next to counter reads, ERROR, the feedthrough
   * - ``random``
     - random half-waves of every opcode and mask with tile traffic, seeds 1
       and 2
   * - ``workload``
     - a sustained workload that gives the activity for power and prints the
       figures below
   * - ``stall_credit``
     - ``tile_rsp_ready`` low, eight tile reads holding the read buffer
       credits and two more waiting in the read queue, then 100 one-pass
       half-waves offered back to back, which must be taken in 100 cycles;
       again with a tile write waiting behind one of the waiting reads
   * - ``status_reset``
     - STATUS read in every fab_clk cycle across 24 core resets that drop
       work, on a build in which each synchronizer's first stage may take a
       new value a cycle late; STATUS must not read 0x00000002 between the
       fall of ``rst_core_n`` and CORE_RESET

The sign-off bench holds twelve runs, the first twelve above. It cannot
replace a synchronizer, so ``status_reset`` runs only from ``tb/bench.mk``,
and the ``stall_credit`` streams also run at the end of ``backpressure``. The
Verilator builds of ``tb/bench.mk`` bind two checks into the RTL in every run:
the tile port's next-cycle requests must equal its requests one cycle later,
and a half-wave must never be taken while E0 holds one that stays. Icarus has
no ``bind`` and runs without them.

Every run passes, in 8.1 s in all, after two Verilator builds of about 7
minutes each.
The workload figures at ``FP_ADDERS`` = 2 are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Measured
     - Target
   * - ``atomics_per_cycle``
     - 8.00
     - 8
   * - ``fadd_atomics_per_cycle``
     - 4.04
     - 4 at ``FP_ADDERS`` = 2
   * - ``cycles_per_extra_pass``
     - 1.00
     - 1
   * - ``latency_min_cycles``, ``latency_max_cycles``
     - 10, 10 (every one of the 16 banks)
     - at most 13, equal for every bank

``atomics_per_cycle`` counts lanes on distinct banks or combining, in every
opcode whose rate the sizing parameter does not set. The sign-off mutant run
meets its bars, and each surviving mutant gets a better test.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests
collide. The message model covers requests, passes, returns, credits and tile
beats, and treats a message that a state does not expect as an error. The bank
pipeline model runs one bank cycle by cycle with the tables of this
specification and only the stalls and forwarding paths stated here. ``make
model`` runs them outside CI (rumur 2025.02.02, C compiled with ``-O2
-mcx16``, 4 threads), in about 5.5 minutes in all.

.. list-table::
   :header-rows: 1
   :widths: 28 30 16 14 12

   * - Target
     - Constants
     - Result
     - States
     - Time
   * - ``messages``
     - four FP adders
     - no error
     - 4,199,560
     - 71 s
   * - ``messages_shared_adder``
     - ``SHARED_ADDER`` (``FP_ADDERS`` = 2)
     - no error
     - 5,040,448
     - 83 s
   * - ``pipeline``
     - ``FADD_STAGES`` = 1
     - no error
     - 2,544,217
     - 68 s
   * - ``pipeline_fallback``
     - ``FADD_STAGES`` = 2, ``HOLD_TILE_READS``
     - no error
     - 2,794,057
     - 68 s
   * - ``pipeline_fallback_atomics_only``
     - ``FADD_STAGES`` = 2, hold on atomics only
     - expected error found
     - under 0.2 million
     - under 1 s

Both models check these properties:

* data: each lane's value and each tile read against a sequential reference
  in dispatch order, and the final memory,
* order: no lane ahead of a lower pending lane on one word, tile beats in
  acceptance order, returns in acceptance order,
* credits: the credits in use equal the half-waves between their first pass
  and their return, and never exceed the limit,
* deadlock: once the requesters stop and the consumers are ready, everything
  accepted finishes.

The message model has 2 lanes on 2 words (one per bank), 1-bit words, one
queue entry plus the output stage, one access queued per tile port, one tile
beat, one read buffer entry and at most 3 accepted items in flight. Its bank
applies an operation at dispatch, which the pipeline model justifies, the
combiner and dispatcher are one stage, arbitration is free rather than
round-robin (so starvation under continuous traffic is not checked), and tags
count modulo 2. It leaves out two words in one bank, two beats, min and max,
reserved opcodes, AHB and reset. The pipeline model has one bank with 2 rows of
2 one-bit channels, takes IADD and FADD both as an increment, and merges the
broadcast register into the partition input register. It leaves out the lane
select, the other opcodes, the read enable, clock gating and reset.

Writing the models settled these rules, which the sections above state:

* tile beats and atomics are ordered per bank operation, not per half-wave,
* the return assembler keeps a half-wave's partial entry across tile beats
  between its passes,
* credits are taken at the first pass and returned at the return handshake,
  128 plus the output stage exactly,
* a half-wave with mask 0 takes one pass and one credit,
* a tile write leaves no record and uses no read buffer entry,
* a read buffer entry is reserved at dispatch and freed at the ``tile_rsp``
  handshake,
* forwarding has three sources, youngest first, matched by row.

Their findings are listed with the design review.

Own checks and sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Content
     - Result
   * - ``check-four-state``
     - Icarus simulation in which ``req_ready``, ``ret_valid``,
       ``tile_wr_ready``, ``tile_rd_ready``, ``tile_rsp_valid``,
       ``ahb_hreadyout`` and ``ahb_hresp`` are never unknown after reset
     - pass, 0 unknown in 811 core and 295 fabric cycles
   * - ``check-scan-LEVEL``
     - shift simulation through every chain
     - pass on the placed databases with the chains' end registers:
       ``bank_partition`` 4 chains of 689 flops, ``tau_top`` 30 chains,
       23,009 flops, longest 918
   * - ``check-vt-LEVEL``
     - SLVT share of the placed cells, limit 25%
     - ``bank_partition`` 17.2% of 30,300 cells, no ``tau_top`` result yet
   * - ``check-floorplan``
     - the partition's utilization, macros, keep-outs, pins, routing layers
       and chains; with ``LEVEL=tau_top`` the top's outline, channel between
       the partition rows, pin edges, mirrored partitions, queue macro pairs
       and routing layers
     - pass on the placed partition and the top's floorplan of commit
       3171724

Each check has been seen to fail on a bad input.

Sign-off is the ``signoff`` command, configured for ``bank_partition`` and
``tau_top``. It checks the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, port budgets, the layout checks, the power grid and IR drop. The
project's own checks add the flat timing across both levels and the targets
that the command does not measure.

Targets
=======

RTL freeze is declared on the RTL of commit 8b59ff0. From here an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit names that reason. The first routed
pass left two setup misses that such a change may answer, each listed in
``signoff/pending`` with its figure: the FP32 adder that two banks of a
partition share, and the return queue's clock-gate enables behind
``ret_ready`` at the top. The die outline, 260.2 x 216.8 um, is held as
sign-off goals of ``tau_top`` (width, height and their ratio).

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
     - at most 13 cycles without contention, equal for every bank (10 measured)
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
       setting of twice each as a ceiling (measured 26,610 and 53,246, see
       Sizes)
     - sign-off size
