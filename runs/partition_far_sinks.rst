Partition: buffers for far clock sinks, and SIGNOFF PASS
========================================================

The partition's last open sign-off item was clock slew: 73.4 ps at TT on 6 of
2,848 clock pins against 60 ps, at ``u_bank3.select_row[4]`` and its
neighbours, on the partition of commit b35d44e's flow
(``partition_operand_register.rst``). Narrowing the leaf clusters from 20 to
16 um had made it worse (1 pin at 63.6 ps before), and the post-route ECO's
clock-buffer upsizing worse still (25 pins).

The cause
---------

The final database of that run was read in OpenROAD with its own SPEF at TT,
and every register clock pin over 50 ps was listed with the net that drives
it. All seven such pins hang on three nets of bank 3's select-stage tree. The
worst, ``clknet_3_2_0_u_bank3.select_clk``, is a net of the tree's upper
levels, not a leaf cluster: a BUFx12 at (46.4, 48.6) um drives a dummy load,
three select-stage registers beside it and bank 3's five ``select_row``
registers at x 11.6 to 14.5 um, beside the register file, 43.6 to 47.8 um
away. Its routed wire is 115 um long, 53 um of it on M3. The leaf clusters
were not the cause, since the registers in question are in no cluster. Across
the partition, distance alone does not decide the slew (bank 1's select
registers 43 um from their driver read 30.9 ps), but every pin over 50 ps was
more than 43 um from its driver.

The change
----------

``flow/partition/cts.tcl``: after the tree is built, each register more than
30 um from its clock net's driver is moved onto a BUFx4 of its own, one for
each group of such registers within 12 um of each other, placed at the
group's centre, so that the long wire drives one buffer pin. The tree stage's
log lists each one (FLW-0134); this run placed 11 such buffers for 24
registers, on the select-stage trees of all four banks and three ungated
groups. The group balancing, repair and the rest of the flow are unchanged.

The run
-------

From the clock tree on, the partition of commit b35d44e's flow rebuilt with
the change (``make partition-final THREADS=8``, synthesis to placement reused
by content), then ``signoff run signoff/bank_partition.toml --record -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - b35d44e's flow (after its ECO)
     - With far-sink buffers (after its ECO)
   * - Clock slew at TT, worst
     - 73.4 ps, 6 of 2,848 pins over 60 ps
     - 58.9 ps (``u_bank3.read_row[4]``), 0 pins over
   * - Setup at SS
     - +4.2 ps
     - +3.1 ps (adder operand register to ``u_bank3.result_new[9]``)
   * - Hold, worst corner
     - +6.5 ps
     - +0.2 ps at FF (``cmd_compare[251]`` to its input register)
   * - Power at TT
     - 43.41 mW
     - 43.37 mW
   * - Die
     - 8,504.6 um2
     - 8,504.6 um2
   * - Utilization (``make check-floorplan`` on ``final.odb``)
     - 60.3%
     - 60.0%, over the 60% bound by less than 0.05 points
   * - Verdict
     - SIGNOFF OPEN, 27 passed; open: clocks
     - SIGNOFF PASS, 28 passed

The tool's lines::

    PASS  clocks       10 of 10 items passed, 1270 s
    PASS  slack        36 of 36 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1605 s
    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At global route, after repair, setup read -3.4 ps at SS (-8.3 ps before),
and the ECO ended with 0 routing violations and 0 slew and capacitance
violations by its own extracted estimate.

What is left
------------

* The margins are thin: setup 3.1 ps, hold 0.2 ps, clock slew 1.1 ps. This
  run was built stage by stage, with synthesis to placement from an earlier
  build at the same content; a clean build of the same commit has not been
  run, and its verdict may differ.
* Utilization is 60.0% by the project's floorplan check, which fails by a
  rounding margin; it stays in ``signoff/pending``.
