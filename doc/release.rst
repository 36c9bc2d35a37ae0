=========================================
Arrowroot-TAU release 1.0, not signed off
=========================================

**Not signed off.** Release 1.0 of Arrowroot-TAU, the image-atomic unit, as
a hard block for chip integration, is made from commit 9865eb6: ``make
signoff THREADS=8`` in a fresh clone with an empty ``build/`` (2 h 53 min),
then ``signoff run --release`` at both levels on its databases. Neither level
has a ``SIGNOFF PASS``, flat timing fails, and every miss below stands in
``signoff/pending`` with its figure. The figures come from that run, recorded
in the run record "Sign-off: the first runs", section "Sign-off from a clean
checkout of 9865eb6", unless a row names another run.

The commits after the release change the partition (each FP32 adder's own
operand register, the outline held, the post-route ECO) and the top's grid
and global-route repair; their runs are in the run record "Partition: the FP32
adders' own operand registers" and have not yet been made from a clean
checkout.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Where, and how it is made
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``model/`` (behavioural models of the register file
       and the clock gate cell)
   * - constraints
     - ``constraints/``, functional and scan shift modes for each level
   * - flow
     - ``flow/`` and the Makefile, from RTL to GDS for both levels
   * - sign-off configuration
     - ``signoff/`` (configurations, limits and the pending list)
   * - hand-off views
     - ``make views``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
       SDC of ``tau_top`` and ``bank_partition``, and each level's
       ``final.def`` and ``scan_chains.txt``
   * - pin order
     - the pin order page, written by ``make pin-order`` from the final DEFs
   * - documents
     - the specification, the interface, the integration notes, the design
       review, and the run records in ``runs/``

The views are not committed. They are rebuilt from the repository by ``make
signoff`` (both levels to GDS and views) or, on existing final databases, by
``make views``. The register file macro has no GDS in the kit and stays an
empty cell reference.

Sign-off verdicts
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Level
     - ``signoff run --record``
     - ``signoff run --release``
     - Checks that stay open
   * - ``bank_partition``
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 28 passed; failed: slack
     - slack (setup at SS)
   * - ``tau_top``
     - SIGNOFF OPEN, 22 passed
     - SIGNOFF FAIL, 23 passed; failed: routing, ir, drc, lvs, slack, electrical, levels
     - routing, ir, drc, lvs, slack, electrical, levels

Both runs compared the specification lock (``lock`` passes). Passed at both
levels: the bench on RTL and on the synthesized and final netlists (gatesim),
coverage, mutants, equivalence, rtl, structure, crossings, constraints,
exceptions, SDC, corners, parasitics, placement, macros, grid, clocks, power
and goals; at the partition also routing, drc, lvs, ir and electrical.

The project's own checks on the same databases: four-state simulation, scan
shift through every chain of both levels and the SLVT share pass. The
partition's floorplan check fails on utilization (60.6%, at most 60%), and
flat timing fails in every mode and corner. The budget check and the top's
own IR check were not run on this build; their figures come from the second
top run on the closure flow.

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - partition setup
     - -78.2 ps at SS, through the FP32 adder that two banks share, in the
       one-cycle ALU loop (met since, with the adders' operand registers)
   * - partition utilization
     - 60.6% routed against 60%
   * - top setup
     - -263.5 ps at SS on 1,599 endpoints, -76.8 ps at TT on 3 (FF passes):
       the return assembler's sums into ``ret_data``, the broadcast into the
       partitions, the return queue's ``ret_ready`` into its clock gates; no
       repair after routing
   * - top hold and output setup
     - hold -18.0 ps at SS and -20.6 ps at FF (a scan input, the return
       assembler to the queue macros); output setup -135.6 ps at the
       feedthrough outputs, whose wires cross a partition unbuffered
   * - top routing, LVS, DRC
     - 21 router markers and 1 short at u_part2's north pins and u_part1's
       north-east corner, 1 LVS short group, 220 DRC markers (M6 width and V7
       enclosure at the partitions' supply stacks) on the deck's sampled
       windows
   * - top electrical
     - 930 pins over the slew limit at SS, 11 over the capacitance limit
   * - top IR drop
     - 3.12% on VDD and 3.52% on VSS as the sign-off command models the
       partitions' current (a ``tool:`` row); 1.55% and 1.82% with the current
       along the partitions' straps (``make check-top-ir``, second top run),
       within 2%
   * - levels
     - the top stays open while the partition's own run is open
   * - budgets
     - the top gives inputs up to 668.2 ps and needs outputs up to 661.1 ps,
       against the partition's 500 ps maxima (second top run)
   * - flat timing
     - func SS setup -263.4 ps; hold -25.2 ps (func SS) to -4.3 ps (shift TT)

Weaknesses found at hand-off:

* The partition's timing model is optimistic against flat timing by up to
  24.6 ps of setup and 56.2 ps of hold at its outputs; no pin misses flat
  timing while it passes the model, and flat timing remains the reference.
* No simulation runs both levels' routed netlists together, and none runs
  with delays. The latency of 10 cycles on all 16 banks is measured on RTL
  and on each level's final netlist with the other level as RTL.
* The top's own timing model is written without the partition's
  corrections.
* The sign-off DRC deck runs on 119 of the top die's 594 windows; markers in
  the others are not known.
* Rebuilding the partition's views writes new dates into its SPEF and SDC,
  which makes the top's clock tree and routing out of date.

Estimates
=========

The register file macro has a typical timing view only, used at every corner
with a 10% derate, so every timing figure through one of the 20 macros, the
partition's timing models, the power and the IR drop are estimates.

Before signing off
==================

The block can be signed off only when one ``make signoff`` from a clean
checkout gives ``SIGNOFF PASS`` at both levels and the project's own checks,
flat timing among them, pass. Until then the README says that the block is
not signed off.
