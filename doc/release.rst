==================================
Arrowroot-TAU release 1.0 (draft)
==================================

**Not signed off.** This is the skeleton of release 1.0 of Arrowroot-TAU, the
image-atomic unit, as a hard block for chip integration. Neither level has a
``SIGNOFF PASS``, flat timing fails, and every miss below stands in
``signoff/pending`` with its figure. The release commit is not chosen yet.
Every figure here comes from the latest whole sign-off run of each level,
recorded in the run record "Sign-off: the first runs": the partition in the
section "Partition sign-off with the shift mode's minima" and the top in
"Second top run on the closure flow". Those runs were made stage by stage on
cached stages whose inputs equal the committed files; the last run of
``make signoff`` from an empty build is the clean build of commit 5a7b66a,
in the section "Sign-off from a clean checkout".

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
   :widths: 18 18 64

   * - Level
     - Verdict
     - Checks that stay open
   * - ``bank_partition``
     - SIGNOFF OPEN
     - slack (setup at SS). 27 checks passed; frozen, antenna, rebuilt,
       levels, faults and record had nothing to judge.
   * - ``tau_top``
     - SIGNOFF OPEN
     - routing, ir, drc, lvs, slack, electrical, levels. 22 checks passed;
       frozen, antenna, rebuilt, faults and record had nothing to judge.

Both runs compared the specification lock (``lock`` passes). Passed at both
levels: the bench on RTL and on the synthesized and final netlists (gatesim),
coverage, mutants, equivalence, rtl, structure, crossings, constraints,
exceptions, SDC, corners, parasitics, placement, macros, grid, clocks, power
and goals; at the partition also routing, drc, lvs, ir and electrical.

The project's own checks on the same databases: four-state simulation, scan
shift through every chain of both levels, the SLVT share and the top's own IR
check (1.55% and 1.82%) pass. The partition's floorplan check fails on
utilization (60.6%, at most 60%), the budget check fails on the functional
maxima, and flat timing fails in every mode and corner.

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - partition setup
     - -76.4 ps at SS on 361 endpoints, through the FP32 adder that two banks
       share, in the one-cycle ALU loop
   * - partition utilization
     - 60.6% routed against 60%
   * - top setup
     - -153.0 ps at SS on 1,495 endpoints (TT and FF pass): the return
       assembler's sum, the broadcast into the partitions and the return
       queue's read address; no repair after routing
   * - top hold and output setup
     - hold -38.5 ps at SS and -31.2 ps at FF (feedthrough inputs, return
       assembler to the queue macros); output setup -120.2 ps at the
       feedthrough outputs, whose wires cross a partition unbuffered
   * - top routing, LVS, DRC
     - 18 router markers and 3 shorts at two pin corners, 1 LVS short group,
       240 DRC markers (M6 width and V7 enclosure at the supply via stacks in
       the northern band) on the deck's sampled windows
   * - top electrical
     - 938 pins over the slew limit at SS, 13 over the capacitance limit
   * - top IR drop
     - 3.12% on VDD and 3.52% on VSS as the sign-off command models the
       partitions' current (a ``tool:`` row); 1.55% and 1.82% with the current
       along the partitions' straps (``make check-top-ir``), within 2%
   * - levels
     - the top stays open while the partition's own run is open
   * - budgets
     - the top gives inputs up to 668.2 ps and needs outputs up to 661.1 ps,
       against the partition's 500 ps maxima
   * - flat timing
     - func SS setup -153.0 ps; hold -44.1 ps (func SS) to -31.3 ps (shift FF)

Weaknesses found at hand-off:

* The partition's timing model is optimistic against flat timing by up to
  25.1 ps of setup and 57.1 ps of hold at its outputs; no pin misses flat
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

Before release
==============

Release 1.0 can be signed off only when one ``make signoff`` from a clean
checkout gives ``SIGNOFF PASS`` at both levels and the project's own checks,
flat timing among them, pass. Until then this page stays a draft, and the
README says that the block is not signed off.
