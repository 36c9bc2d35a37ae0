==================================
Arrowroot-TAU release 1.0 (draft)
==================================

**Not signed off.** This is the skeleton of release 1.0 of Arrowroot-TAU, the
image-atomic unit, as a hard block for chip integration. Neither level has a
``SIGNOFF PASS``, flat timing fails, and every miss below stands in
``signoff/pending`` with its figure. The release commit is not chosen yet.
Every figure here comes from the clean build of commit 5a7b66a, recorded in
the run record "Sign-off: the first runs", section "Sign-off from a clean
checkout", unless it is marked as measured for the hand-off (integration
notes).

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
     - Checks that failed or stay open
   * - ``bank_partition``
     - SIGNOFF FAIL
     - failed: drc (4 M4 spacing markers at the east pin edge, since added
       to the pending list). Open: routing, lvs, slack, clocks, electrical.
       20 checks passed.
   * - ``tau_top``
     - SIGNOFF FAIL
     - failed: slack, on a stale pending row only (since removed). Open:
       routing, ir, drc, lvs, clocks, electrical, levels. 20 checks passed.

The clone had no specification lock beside it, so ``lock`` had nothing to
compare at either level. With the pending list as it stands, a whole run of
each level would end
``SIGNOFF OPEN`` at best. Passed at both levels: the bench on RTL and on the
synthesized and final netlists (gatesim), coverage, mutants, equivalence,
crossings, constraints and exceptions, placement, grid and power.

The project's own checks on the same databases: four-state simulation, scan
shift through every chain of both levels, and the SLVT share pass. The
partition's floorplan check fails on utilization (62.9%, at most 60%), and
flat timing fails in every mode and corner.

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - partition setup
     - -97.3 ps at SS on 377 endpoints, through the FP32 adder that two banks
       share
   * - partition hold
     - -0.72 ps at FF on one scan shift path, no hold repair after routing
   * - partition routing, LVS, DRC
     - 223 router markers, 20 LVS shorts and 4 M4 spacing markers, at the
       east pin edge where 865 pins take every second M4 track, after a route
       bounded at 20 iterations
   * - partition slew and clock slew
     - 138 pins over the slew limit (122 of them scan enable), clock slew
       150.2 ps against 60 ps
   * - partition utilization
     - 62.9% against 53% (at most 60%), from 3,240 hold buffers and repair
   * - top setup
     - -693.3 ps at SS on 1,030 endpoints, from a clock tree about 600 ps deep
       and global route's detours on the unfinished route
   * - top hold, pulse width, removal
     - hold -171.6 ps at FF and -175.5 ps at SS, pulse width -63.0 ps, removal
       -40.1 ps in shift mode, and output setup -130.7 ps at ``scan_out[0]``
   * - top routing, LVS, DRC
     - 9,873 router markers, 505 LVS shorts and 1,766 DRC markers after a
       detailed route bounded at two iterations, on 1,854 tracks of global
       route overflow
   * - top clocks and electrical
     - port skew 191.4 ps against 45.5 ps, clock slew 468.6 ps, 1,552 pins
       over the slew limit, 11 over capacitance, 9 ports unbuffered
   * - top IR drop
     - 8.62% on VDD and 7.20% on VSS against 2%
   * - levels
     - the top stays open while the partition's own run fails
   * - flat timing
     - func SS setup -693.3 ps, func FF hold -171.5 ps, shift FF hold -79.4 ps

Weaknesses found at hand-off:

* The partition's timing model differs from flat timing by up to 309.1 ps of
  setup slack at its outputs (SS), and is optimistic for hold at its inputs by
  up to 79.1 ps at FF. In flat timing 3 outputs miss setup at SS and 115
  inputs miss hold at FF where the model passes, so the top's sign-off, which
  reads the model, does not see them.
* No simulation runs both levels' routed netlists together, and none runs
  with delays. The latency of 10 cycles on all 16 banks is measured on RTL
  and on each level's final netlist with the other level as RTL.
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
