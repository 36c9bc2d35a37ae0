Both levels of commit 1a3e239, built from an empty build directory
====================================================================

How it was built
----------------

On a new machine with an empty ``build/`` (a link to a cache folder):

1. ``make -j 2 partition-final top-place THREADS=8`` on commit 57a6198: the
   partition from synthesis to its ECO, GDS and views, and the top to
   placement. The partition's files are the same at 57a6198 and 1a3e239.
2. The checkout moved to 9f4a62d (the grid change, ``top_grid_blockage.rst``)
   and then to 1a3e239 (``top_queue_clock.rst``); make's content stamps then
   reran the top from its floorplan. Every top stage from the floorplan on ran
   with 1a3e239's files, and synthesis and scan insertion, which ran with
   57a6198's, have the same inputs at 1a3e239.
3. ``signoff run signoff/bank_partition.toml --record -j 4``, beside
   ``make top-final THREADS=10``; then ``signoff run signoff/tau_top.toml
   --record -j 12``, the project's own checks on the final databases, and
   ``signoff run --release`` at both levels; at the top both runs again on
   the pending list of commit d0e9ec4.

This is not the single ``make signoff`` command in a fresh clone, but each
stage ran once, on inputs equal to commit 1a3e239's. The partition's
sign-off figures equal those of its stage-by-stage build on 4a15c86
(``runs/signoff.csv`` did not change at the partition's rows).

The top's detailed route went from 35,617 markers after its first iteration
to 0 (1 h 4 min at 10 threads, peak 31.2 GB); the antenna check found 0
violations.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
   * - ``bank_partition``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``tau_top``, on the earlier pending list
     - SIGNOFF FAIL, 21 passed; failed: routing, drc, lvs, clocks, levels;
       open: ir, slack, electrical
     - SIGNOFF FAIL, 22 passed; failed: routing, ir, drc, lvs, slack,
       clocks, electrical, levels
   * - ``tau_top``, on the pending list of commit d0e9ec4
     - SIGNOFF OPEN, 25 passed; open: ir, slack, clocks, electrical
     - SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical

On the earlier list, routing, drc, lvs and levels failed only because pending
rows named misses that this build no longer has ("nothing fails under the
pending row ... remove the row"), and clocks on such a row for clock slew and
on the open port skew. Those rows were removed from ``signoff/pending``
(commit d0e9ec4) and both top runs were made again on the same databases
(``-j 7`` each, side by side).

The top against the earlier routed top
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Top of 9cfb1e8 (``top_route_grid.rst``)
     - This build
   * - Setup at SS
     - -156.0 ps, 992 endpoints, TNS -44.5 ns
     - -110.0 ps, 347 endpoints, TNS -9.2 ns (``cmd_compare[224]`` into
       ``u_part3``); TT and FF met
   * - Output setup at SS
     - -25.9 ps
     - -12.2 ps (``ret_data[207]``)
   * - Hold
     - -25.7 ps at FF (26 endpoints)
     - -10.8 ps at FF (7, ``ret_ready`` into queue macro 0's ``wen_in``),
       -5.5 ps at SS, -5.0 ps at TT (``ft_in[130]``)
   * - Router markers, DRC, LVS
     - 1, 2 (M5.AUX.3), 1 short group
     - 0, 0, clean
   * - IR drop
     - 7.58% VDD, 10.17% VSS
     - 4.17% VDD, 4.49% VSS, at the partitions' feed nodes only; the top's
       own cells and macros at most 1.46% and 1.81%
   * - Clock slew at TT
     - 77.6 ps on 5 pins
     - 56.3 ps, within 60 ps
   * - Port skew at SS
     - 69.7 ps
     - 48.4 ps (14 of 2,659 port registers), against 45.5 ps
   * - Slew, capacitance
     - 504 pins at SS, 2 pins
     - 525 pins at SS (149 at TT, 122 at FF), 2 pins
   * - Power
     - 246.1 mW
     - 245.4 mW

The project's own checks
------------------------

On the final databases and the two sign-off runs' exports:

- ``make check-scan-bank_partition``: SCAN SHIFT PASS, 4 chains of 712 flops.
- ``make check-scan-tau_top``: SCAN SHIFT PASS, 30 chains, 23,393 flops,
  longest 918.
- ``make check-vt-bank_partition``: SLVT 12.8% of 31,132 cells;
  ``check-vt-tau_top``: SLVT 10.8% of 184,333 cells (limit 25%).
- ``make check-four-state``: FOUR-STATE PASS.
- ``make check-floorplan`` on the partition's final database: fails on
  utilization, 60.0% against at most 60% (every other target met).
- ``make check-top-ir``: VDD 1.44%, VSS 1.82%, TOP IR PASS;
  ``make check-top-ir-fails`` (the straps whole, as sign-off sees them):
  fails, as it should.
- ``make check-flat-timing``: fails in every mode and corner on hold.

  ::

    FLAT TIMING FAIL func ss: setup WNS -106.7 ps TNS -6795.4 ps, hold WNS -19.2 ps TNS -22.6 ps
    FLAT TIMING FAIL func tt: setup WNS 35.8 ps TNS 0.0 ps, hold WNS -17.9 ps TNS -33.0 ps
    FLAT TIMING FAIL func ff: setup WNS 82.5 ps TNS 0.0 ps, hold WNS -23.7 ps TNS -108.6 ps
    FLAT TIMING FAIL shift ss: setup WNS 451.0 ps TNS 0.0 ps, hold WNS -20.6 ps TNS -25.6 ps
    FLAT TIMING FAIL shift tt: setup WNS 581.4 ps TNS 0.0 ps, hold WNS -17.7 ps TNS -32.3 ps
    FLAT TIMING FAIL shift ff: setup WNS 654.7 ps TNS 0.0 ps, hold WNS -22.6 ps TNS -74.1 ps

  Model against flat timing at the partitions' 3,452 pins: setup within
  21.5 ps (SS), 19.4 ps (TT) and 27.7 ps (FF), hold within 53.8, 40.0 and
  23.9 ps; no pin misses flat timing while passing the model.
- ``make check-budgets``: fails.

  ::

    BUDGET LOOSER input max: 20 ports, worst u_part1/scan_in[3], SDC 500.0 ps, top 679.2 ps
    BUDGET LOOSER output max: 24 ports, worst u_part0/rsp_data[22], SDC 500.0 ps, top 593.4 ps
    BUDGET LOOSER output min: 4 ports, worst u_part2/scan_out[2], SDC 0.0 ps, top -15.0 ps

  and in the shift mode the same output minimum.

CI (``.ci/run`` with an empty HOME in a fresh clone of 1a3e239) passed 11 of
11 in 15 min 48 s.

``make check-timing-model`` was run later on the same build (the
partition's sign-off exports and hand-off views, three corners side by
side), and passes::

    TIMING MODEL PASS ss: 6904 checks compared, 0 beyond 2.0 ps, 0 timed on one side only; setup largest deviation -0.3 ps at cmd_operand[182] max_fall, 250 condition (partition 190.5, model 190.2); hold largest deviation -0.2 ps at cmd_operand[165] min_rise, 250 condition (partition 89.6, model 89.4); outputs' hold from the one arc differs by up to +21.2 ps (rsp_data[105])
    TIMING MODEL PASS tt: 6904 checks compared, 0 beyond 2.0 ps, 0 timed on one side only; setup largest deviation -0.2 ps at rsp_data[171] max_fall, 250 condition (partition 275.8, model 275.6); hold largest deviation +0.2 ps at cmd_row[3] min_fall, 250 condition (partition 77.2, model 77.5); outputs' hold from the one arc differs by up to +14.8 ps (rsp_data[73])
    TIMING MODEL PASS ff: 6904 checks compared, 0 beyond 2.0 ps, 0 timed on one side only; setup largest deviation -0.3 ps at rsp_data[62] max_rise, 250 condition (partition 295.4, model 302.9); hold largest deviation +0.3 ps at rsp_data[62] min_rise, 250 condition (partition 101.4, model 101.7); outputs' setup from the one arc differs by up to +12.0 ps (rsp_data[73])

The top's IR item, a ``tool:`` row, was run again alone with the same
command version (``signoff run signoff/tau_top.toml --only ir -j 2`` into a
folder of its own, 18 min 19 s) on the same database, and reads the same::

    OPEN  ir           0 of 2 items passed, 1096 s
            fail drop/VDD: 4.1681 % (at most 2), 29.2 mV at u_part3 (215.364, 159.188) [open: tool: ...]
            fail drop/VSS: 4.4907 % (at most 2), 31.4 mV at u_part0 (44.58, 57.64) [open: tool: ...]
