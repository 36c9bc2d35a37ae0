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
