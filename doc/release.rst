=========================================
Arrowroot-TAU release 1.0, not signed off
=========================================

**Not signed off.** Release 1.0 of Arrowroot-TAU, the image-atomic unit, as
a hard block for chip integration, is made from commit 1a3e239: both levels
built from an empty build directory, then ``signoff run --record`` and
``signoff run --release`` at both levels and the project's own checks on the
final databases (run record "Both levels of commit 1a3e239, built from an
empty build directory"). The partition is signed off; the top is not, and
every miss below stands in ``signoff/pending`` with its figure. Release 1.0
was first made from the clean build of commit 9865eb6 (run record "Sign-off:
the first runs", section "Sign-off from a clean checkout of 9865eb6"), whose
figures the later commits improve on. Commit 29b4bf7 changed the top's
global-route stage (resistance-aware layers and setup repair over every
endpoint, run record "Top: resistance-aware layers at global route"); the
top built with it reads less setup and hold miss, but its route ended with
three router markers, one of them a short to VSS. Commit fc96646 gave the
same stage per-layer wire values fitted to a routed top's extraction, and
commit c29c0ee added a marker-repair stage on the routed database (run
record "Top: layer RC of the estimate fitted to the route"); the top built
with them, in a copy of the build directory of 29b4bf7, routes clean and
reads -76.2 ps of setup at SS, but its clock slew (61.5 ps at TT) fails
where the build of 1a3e239 passes, and it was not built from an empty
build directory. The release therefore stays on the build of 1a3e239. Of
the other commits after 1a3e239, those three change the top's default flow
from global route on; the rest change only make's dependencies, settings
that are off by default (the top's post-route ECO and a slew limit on the
partition models' inputs), the pending list and the records.

The RTL of release 1.0 has two faults that commits 3171724, 6934c54 and
14fbee2 mend in the top (run record "Top: the acceptance guarantee and STATUS,
laid out again"): half-waves are taken at three per four cycles while a tile
read waits for a read buffer credit, and STATUS can read 0x00000002 for a
fab_clk cycle when a core reset drops work. Both levels of 14fbee2 were built
from an empty build directory and signed off with ``--record``: the partition
passes, and the top routes clean, passes clock slew (50.7 ps at TT) and reads
-64.1 ps of setup at SS, with hold misses into the feedthrough (-11.4 ps at
SS) and output setup at ``ft_out[134]`` (-7.8 ps) that the build of 1a3e239
did not have in that form. That build has not been run with ``--release`` and
its views were not handed off, so release 1.0 keeps the build of 1a3e239 and
carries both faults; the next release is to be made from the build of
14fbee2 or later. A post-route ECO on the top of 14fbee2 (commit 2930826),
made to repair its hold, output setup and slew misses, ended at -360.9 ps of
setup at SS and was dropped (run record "Top: repair after routing (hold,
output setup and slew)"). The post-route ECO of commit dbc84ec keeps every
wire of the routed top: it takes 226 cells to SLVT after the detailed route
and puts 38 hold cells at the endpoints' own pins. On the top of 14fbee2 it
meets hold at SS, TT and FF and output setup, takes slew from 448 to 254
pins, and leaves setup at -64.0 ps at SS, as sign-off reads it (run record
"Top: post-route ECO with every wire kept (SLVT swaps, hold cells)"). That top has not been run with ``--release`` and its views were not
handed off, so release 1.0 still keeps the build of 1a3e239.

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
   :widths: 18 30 22 30

   * - Level
     - ``signoff run --record``
     - ``signoff run --release``
     - Checks that stay open
   * - ``bank_partition``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - none
   * - ``tau_top``
     - SIGNOFF OPEN, 25 passed; open: ir, slack, clocks, electrical
     - SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical
     - ir (a ``tool:`` row), slack, electrical, clocks (port skew)

The top's verdicts are from runs on the pending list of commit d0e9ec4. A
first ``--record`` run on the earlier list read SIGNOFF FAIL (21 passed;
failed: routing, drc, lvs, clocks, levels) only on rows for misses that this
build no longer has: 0 router markers, 0 DRC markers on the deck's sampled
windows, LVS clean, clock slew 56.3 ps at TT, and the partition passes. Those
rows were removed.

The project's own checks on the same databases: four-state simulation, scan
shift through every chain of both levels, the SLVT share (10.8% of all
cells) and the top's own IR check (1.44% VDD, 1.82% VSS, with each
partition's current along its straps) pass. The partition's floorplan check
fails on utilization (60.0%, at most 60%), flat timing fails in every mode
and corner, and the budget check fails.

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - partition utilization
     - 60.0% routed against 60%
   * - top setup
     - -110.0 ps at SS on 347 endpoints (TNS -9.2 ns), worst into
       ``u_part3``'s ``cmd_compare[224]``; output setup -12.2 ps at
       ``ret_data[207]``; TT and FF met; no repair after routing (three
       post-route ECO runs ended no better than the route); the worst paths
       end at partition inputs over 320 ps of transition, which the model
       does not limit
   * - top hold
     - -10.8 ps at FF (7 endpoints into queue macro 0's ``wen_in``, which
       needs 50 ps of hold), -5.5 ps at SS (``ft_in[130]``)
   * - top electrical
     - 525 pins over the slew limit at SS, 2 over the capacitance limit
   * - top port skew
     - 48.4 ps at SS against 45.5 ps (14 return-queue port registers)
   * - top IR drop
     - 4.17% on VDD and 4.49% on VSS as the sign-off command feeds each
       partition's current at its straps' midpoints (a ``tool:`` row); 1.44% and 1.82%
       with the current along the partitions' straps (``make check-top-ir``),
       within 2%
   * - budgets
     - the top gives inputs up to 679.2 ps and needs outputs up to 593.4 ps,
       against the partition's 500 ps maxima, and four ``scan_out`` minima
       are looser than the top's -15.0 ps
   * - flat timing
     - func SS setup -106.7 ps; hold -17.7 ps (shift TT) to -23.7 ps (func
       FF)

Weaknesses found at hand-off:

* The partition's timing model is optimistic against flat timing by up to
  27.7 ps of setup and 53.8 ps of hold at its pins; no pin misses flat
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
* The build below ran stage by stage from an empty build directory, with the
  checkout moved between stages, not as one ``make signoff`` in a fresh
  clone; every stage's inputs equal commit 1a3e239's.
* ``make check-timing-model`` passes at SS, TT and FF on this build (run
  after the sign-off runs on the same exports): the partition's model is
  within 2 ps of the partition's own timing at every pin.
* The partition's timing model carries no slew limit on its inputs, so
  neither the top's repair nor sign-off at the top keeps the transition at a
  partition input within the 320 ps that the partition's cells allow: 675 of
  the 2,464 partition inputs are over it at SS by the route stage's
  extraction (up to 897.8 ps at ``u_part3/cmd_row[24]``). An integrator who
  uses the model should hold each partition input within 320 ps.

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
