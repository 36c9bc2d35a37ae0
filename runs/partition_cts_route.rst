=================================================
Partition: clock tree, and a global route stopped
=================================================

``make partition-cts`` (THREADS=4) built the partition's clock tree on the
placed database of the two-adder RTL (30,300 cells), and ``make
partition-route`` (THREADS=8) was stopped in global routing after 24 minutes.
The figures and the tool's own lines are in ``bank_partition_route.txt``.

The tree takes the four macros' clock pins off ``core_clk`` first and hangs
each on its own buffer from the parent of the nearest ungated leaf, so the
macros are clocked at register-leaf depth. Clock wires are estimated on M5.
Small delay buffers ahead of the early clock gates brought the gated groups
within 30 ps of the ungated registers (254.6 ps insertion; gated groups 268.3
to 284.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after repair
   * - setup WNS, TNS at SS
     - -53.7 ps, -9,888 ps
     - -41.3 ps, -6,764 ps
   * - hold WNS at FF
     - -38.8 ps
     - +8.2 ps
   * - hold buffers
     - \-
     - 3,884
   * - utilization
     - 58%
     - 63%

Global routing of that database overflowed on 5,580 edges, 4,648 of them in
the 20 um in front of the 865 east-edge pins::

    M2              148188         78141           52.73%             8 /  1 / 2295
    M4              195257         72695           37.23%             7 /  1 / 2516
    Total           783555        339083           43.27%            17 / 12 / 5580

2,293 of the 3,884 hold buffers sit in that column, in front of the partition
input registers. Their ports have a minimum input delay of 0 ps at the mean
clock arrival, which takes no credit for the clock-to-output of the top's
broadcast register that drives them; with 8 ps of uncertainty and the 5%
early derate each input needed two or three buffers.

The next run gives the minimum input delay that credit (the broadcast
register is clocked at the partition's mean arrival by the top's balanced
tree), with its reason in the SDC, and takes the remaining setup paths of the
FADD loop (the worst is ``u_bank0.fadd_old_word[11]`` to
``u_bank1.result_new[10]``, through the shared adder) before routing again.
Not reached: detailed routing, DRC, extraction, GDS, views and sign-off.
