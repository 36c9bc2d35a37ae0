===============================================
Partition: four FP32 adders against two
===============================================

The first synthesis of ``bank_partition`` counted far more cells than the
plan's estimate, so the choice of ``FP_ADDERS`` was made from two placed runs
of the same RTL that differ only in that parameter. Both were built with
``make partition-place`` (THREADS=4) and timed at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the register file, an ideal clock and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - FP_ADDERS = 4 (commit 7392573)
     - FP_ADDERS = 2 (commit feebaf4)
   * - synthesized cells (4 macros included)
     - 34,869
     - 26,610
   * - flops, clock gates
     - 2,750, 17
     - 2,752, 17
   * - die
     - 98.6 x 101.8 um
     - 90.8 x 93.7 um
   * - WNS after global placement
     - -50.9 ps
     - -127.0 ps
   * - WNS, TNS after placement and repair
     - -7.4 ps, -84 ps
     - -27.3 ps, -1,199 ps
   * - placed cells, SLVT share
     - 38,809, 6.9%
     - 30,300, 17.2%
   * - utilization after placement
     - 57%
     - 58%

With four adders the design totals about 193,000 cells (four partitions and
53,246 of the top's own), and with two about 160,000. Both are far above the
estimate of 116,000, so two adders per partition is the nearer choice, and
``tau_pkg`` now sets ``FP_ADDERS = 2``. The workload's FADD rate then falls
from 8.00 to 4.04 atomics per cycle (the bench's ``fadd_atomics_per_cycle``),
which the requirements accept at two adders; every other opcode still runs at
8.00.

The worst paths of both runs are the FADD loop in the bank slice: the E6
operand registers, through ``fp32_add`` and the ALU select, back into the E6
old-word register. With a shared adder the loop also crosses the select
between the two banks of a pair, which drives about 110 loads; that is the
20 ps between the two runs. About 60 to 95 ps of each worst path is fanout
buffering on the E6 register outputs::

    [INFO RSZ-0051] Resized 3479 instances: 622 up, 0 up match, 0 down, 2857 VT
    [INFO RSZ-0049] Cloned 53 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Design area 4699 um^2 58% utilization.
    wns max -27.32

Not done: duplicating the E6 registers so that one copy feeds only the adder
is expected to recover about 50 ps, and has not been tried. The cell counts
are far above the plan's estimate because ABC maps the partition for the
least delay; the cell area (3,600 um2 of logic) is close to the plan's.
