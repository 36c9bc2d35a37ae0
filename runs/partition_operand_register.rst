Partition: the FP32 adders' own operand registers
=================================================

The partition's last open item was setup on the FADD loop through the adder
that two banks share: -76.4 ps at SS on 361 endpoints in the partition run of
commit de7cb6f's flow (``runs/signoff.rst``), worst from ``u_bank3``'s old
word register through the adder's input multiplexer into ``u_bank2``'s
other-word register. In that path the input multiplexer and its buffers took
0.12 ns (0.379 to 0.500 ns), from a flop whose output also fed its own bank's
ALU (14.4 fF, 126 ps of slew), and the pair's select, one register, fanned out
to all of the multiplexer's 84 bits. Three attempts to place the adder
between its banks had failed. The specification allows an RTL change that
moves the pair's select a stage earlier while keeping the one-cycle loop and
the bench's figures, and that is what this run record covers.

The change
----------

Each FP32 adder now takes its operands from an E6 register of its own, in
``bank_partition`` beside the adder and clocked every cycle. A bank exports,
at its select stage, its FADD request, its forward multiplexer's word without
the sum and the bit that says the sum is to be forwarded, and its unpacked
addend. A shared adder's register picks the odd bank when the odd bank has an
FADD in its select stage, else the even bank, and takes the sum in its last
gate. The loop is then this register, the adder and one multiplexer. The
bank keeps its own old-word register for the other opcodes and the
response; both hold the same word whenever the sum is used (doc/spec.rst,
Arbitration). Commit a5de826.

``make -f tb/bench.mk bench`` passes its 12 runs, and the workload run's 24
figures are the same as before (``fadd_atomics_per_cycle`` 4.04,
``cycles_per_extra_pass`` 1.00, every bank's latency 10 cycles).

Stage by stage
--------------

All runs THREADS=4 up to global route and 6 to 8 for the detailed route,
each in a build of its own. Setup at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed (ideal clock)
     - After the tree and its repair
     - Global route, after repair
     - Sign-off
   * - de7cb6f's flow, before the change
     - -28.0 ps, TNS -1,346 ps
     - -34.1 ps
     - -85.9 ps
     - -76.4 ps, 361 endpoints
   * - a5de826: operand registers
     - -3.9 ps, TNS -41 ps
     - 0.0 ps
     - -41.1 ps
     - not run
   * - 023f559: setup repair at global route over every endpoint
     - as a5de826
     - as a5de826
     - -2.3 ps, TNS -6.7 ps
     - -3.3 ps, 4 endpoints
   * - a065c80: outline held, slew margin, 10 ps setup margin, 16 um leaf clusters
     - -6.6 ps, TNS -92 ps
     - 0.0 ps
     - -8.3 ps, 1 endpoint
     - -7.4 ps, 1 endpoint

After a5de826 the worst path at global route ran from the operand register to
``u_bank3.result_new``: its last gate, an AOI21x1, drove 15.1 fF with 173 ps of
slew. Setup repair there, held to the worst path (40 passes), stopped at -40.3
ps; over every endpoint (023f559) it took the route from -66.5 ps to +0.3 ps,
and hold repair after it left -2.3 ps. A second variant that also repaired
with a 30 ps margin after the tree ended its global route at -1.1 ps, took
longer, and was not taken further.

The sign-off run of 023f559 (``signoff run signoff/bank_partition.toml -j
4``) failed on three items that the change brought:

- goals: "die_area_um2: 8559.6 (at most 8505)". The floorplan sized the die
  from the netlist at 53%, and the operand registers had grown it. The
  outline is now held at the specification's 90.774 x 93.690 um, where the
  placed netlist sits at 53.4% (a065c80).
- electrical: "slew/func/SS: 37 pins over; worst _36004_/A1 0.3535 ns (at
  most 0.32)", all on one net, a shared adder's bank select behind an INVx8
  with 80 loads, which the router's parasitics had put under the limit.
  repair_design at global route now keeps a 20% slew and capacitance margin.
- clocks: "slew/func/TT: 63.59 ps (at most 60),
  u_bank3.select_row[1]$_DFF_P_/CLK; 1 of 2848 pins over".

On a065c80 the sign-off run reads::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 73.403 ps (at most 60), u_bank3.select_row[4]$_DFF_P_/CLK; 6 of 2848 pins over
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.007419 ns (at least 0), gen_pair[1].gen_shared.operand_old_word[30]$_DFF_P_/QN
            to u_bank3.result_new[9]$_DFF_P_/D; 1 of 6029 endpoints miss
    SIGNOFF FAIL bank_partition (not signed off): 26 passed; failed: clocks, record; open: slack

Electrical and the outline pass. Leaf clusters of at most 16 um instead of 20
um made the clock slew worse, not better (6 pins at 73.4 ps against 1 pin at
63.6 ps); the change stays in the flow that these figures come from and is
listed as a weakness below. The record items fail only because the figures
changed from the recorded ones (power 43.41 mW against 42.45, setup, 12,578
timed endpoints against 12,210).

The post-route ECO
------------------

The last setup miss (-7.4 ps, one endpoint) and the clock slew were left to
the ECO on the routed database (``flow/partition/eco.tcl``), which the flow
now runs as a stage: the route writes ``9_route.odb``, two ECO rounds follow
(``10_eco``, ``11_eco``), and the second one's output is ``final.odb``. The
ECO now repairs setup as well, with a 5 ps margin against its own estimates
of the nets it changes. The figures after each round come from the ECO's own
extraction of its new route; the sign-off line from ``signoff run``:

.. list-table::
   :header-rows: 1

   * - Variant, on a065c80's routed database
     - First round, SS setup / FF hold
     - Second round, SS setup / FF hold
     - Sign-off
   * - setup margin 0, clock repair on (first round only)
     - +0.06 ps by its estimate, -3.9 ps / -0.4 ps extracted
     - not run
     - not run
   * - setup margin 5 ps, clock repair on
     - +0.6 ps / -0.6 ps
     - +4.3 ps / +2.3 ps
     - setup met; clocks: "slew/func/TT: 72.19 ps (at most 60),
       u_bank3.select_compare[0]$_DFF_P_/CLK; 25 of 2848 pins over"
   * - setup margin 5 ps, clock repair off (the flow's default)
     - +3.8 ps / +6.5 ps
     - +4.2 ps / +6.5 ps
     - setup met; clocks: "slew/func/TT: 73.415 ps (at most 60),
       u_bank3.select_row[4]$_DFF_P_/CLK; 6 of 2848 pins over"

The clock repair upsized six clock buffers at 66 to 70 ps at SS, the root's
and pair 0's branch among them; a larger buffer loads the net above it, and
the slow nets are slow from their wires (the pair 1 branch net read 76.6 ps
at its far sinks after it), so it made 25 pins slow where there had been 6.
The flow's default is now without it. Without clock repair the first round
changed 7 cells and routed 29 nets again (317 router markers after the first
iteration, 0 after the sixth), and the second round routed 8 nets again (10
markers, then 0).

On the final database of the default variant (``make check-*``)::

    [INFO FLW-0051] utilization 60.3% (target 53%, 5 below to 7 above)
    [WARNING FLW-0050] utilization 60.3% is off the target
    SCAN SHIFT PASS bank_partition: 4 chains, 2848 flops, longest 712, 260 bits compared
    VT SHARE PASS bank_partition: SLVT 12.2% of 31332 cells (3811 SLVT, 27521 LVT, 0 RVT) ... limit 25%

``signoff run signoff/bank_partition.toml --record -j 4`` on the default
variant's databases, with the pending list of this commit::

    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 73.415 ps (at most 60), u_bank3.select_row[4]$_DFF_P_/CLK; 6 of 2848 pins over
    SIGNOFF OPEN bank_partition (not signed off): 27 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Setup is met at every corner (+4.2 ps at SS), hold at +6.5 ps, power 43.41
mW, die 8,504.6 um2; the run wrote the partition's rows of
``runs/signoff.csv``. The clock slew is the one open item.

The top's grid and its global route
-----------------------------------

The top's grid stacked M5 to M8 into the partitions with no row limit, so
each stack was as tall as its 1.6 um M8 strap: 20 rows of cuts and an M6
shape 1.536 um tall, against the kit's 0.64 um (DRC rule M6.W.2, 164 to 186
markers in the top runs). Such a stack blocks 19 M6 tracks, and with a VDD
and a VSS strap every 5.4 um on M8 the stacks took about 57% of M6's tracks
wherever they stood, which is where the global route left its overflow (77 of
90 tracks on M6, cells of capacity 0 beside the partitions' edges). The
stacks now keep at most 8 rows (M6 0.600 um tall), and the top grid's M5
straps in the two channels between a south and a north partition, which feed
no rows and stood beside ``u_part2``'s north pins where the route left its
shorts, come out with their stacks to M8 (417 to 498 shapes; commit
07f193d).

A top built on that grid against the partition of 023f559 (``make
top-global_route THREADS=4``)::

    M6              1164657        306759           26.34%             0 /  0 /  0
    Total          4811647       1773447           36.86%             0 /  0 /  0

that is no overflow on any layer (90 tracks before). With no overflow the
repair at global route, which the flow had left off because it took more
than 45 minutes under overflow, took the stage 28 minutes (4 threads):
setup at SS from -241.9 to -103.5 ps, hold from -34.5 to -3.2 ps, still
without overflow. Repair over every endpoint instead of the worst path
reached -88.5 ps in 43 minutes. Repair at global route is on by default
since commit 6a82715. The top's setup at global route before repair (-241.9
ps) is worse than the second top run's on the closure flow (-129.8 ps); the
cause was not traced.

A top built with these changes on the partition of a065c80 (``make
top-final THREADS=12``) reached its detailed route, whose first iteration
ended on 38,466 markers; the kernel's out-of-memory handler then killed it
at 33.5 GB resident, while partition ECO runs and a sign-off run's
simulator builds ran beside it. That top was not judged. Its figures up to
global route with repair::

    clock tree stage, after repair: setup -80.5 ps at SS
    global route: no overflow; setup -270.1 ps, hold -52.6 ps before repair
    setup repair (worst path): -145.1 ps
    after hold repair and legalization: setup -299.2 ps, hold met

Here the hold repair and the legalization after it undid the setup repair and
more, where on the partition of 023f559 the stage ended at -103.5 ps; which
moves did it was not traced. Repair at global route is therefore not yet
shown to help the top's setup, only its hold and its overflow.
