==========================
Top: supply mesh and drop
==========================

The clean build of commit 5a7b66a lost 8.62% on VDD and 7.20% on VSS at the
top (sign-off, 248 mW), against 2%. The grid was sized again in a scratch
analysis: the routed top of that build with its signal wires removed, the
grid rebuilt with each variant, every instance given the power that the
sign-off run's IR scripts list, the same layer resistances (M8 and M9 0.401
ohm a square), and the bump feed points generated from the straps by the
rule of ``flow/top/bumps.tcl``. ``analyze_power_grid`` on the unchanged grid
gave 8.56% (VDD, with 80% of the power found at first) and 7.20% (VSS), so the
scratch analysis follows the sign-off figure.

Variants
========

Worst drop in % of 0.7 V, VDD / VSS. "Spine stacks" are the M5 to M8 stacks of
the top's own grid; stacks into the partitions are full in every variant.
Overflow is from a global route of one placed top (the run before last, five
congestion iterations, without the clock tree), by region.

.. list-table::
   :header-rows: 1

   * - Variant
     - Partition pins
     - Spine cells
     - Queue macros
     - Overflow (spine, north band)
   * - M8 and M9 at 10.8 um per net (clean build; VDD from sign-off)
     - 8.62 / 7.20
     - \- / 3.02
     - \- / 3.62
     - \-
   * - M9 at 5.4 um, M8 at 10.8 um
     - 7.05 / 6.72
     - 2.23 / 2.90
     - 2.94 / 3.38
     - \-
   * - M9 at 5.4 um, M8 2.0 um wide at 10.8 um
     - 6.56 / 6.29
     - \-
     - \-
     - \-
   * - M8 and M9 at 5.4 um, full spine stacks
     - 3.20 / 3.59
     - 1.57 / 2.39
     - 1.57 / 1.78
     - 1,148 tracks (677, 286), with the clock tree
   * - as above, spine stacks of two cut rows
     - 3.20 / 3.59
     - 2.48 / 2.70
     - 4.79 / 5.04
     - 106 (5, 2)
   * - four rows, full stacks over the queue macros
     - 3.20 / 3.59
     - 1.67 / 2.53
     - 1.69 / 1.93
     - 390 (242, 34)
   * - four rows, no more over the queue macros
     - 3.20 / 3.59
     - 1.70 / 1.85
     - 3.17 / 3.39
     - 122 (12, 5)
   * - four rows, M5 at 2.7 um and six-row stacks over the queue macros
       (adopted)
     - 3.20 / 3.59
     - 1.67 / 1.57
     - 1.48 / 1.81
     - 154 (23, 14)

The 2.39% and 2.53% of spine cells on VSS lie in the top row, whose outer
rail had lost its vias to M5 beside the north pins; the floorplan now drops
the two edge rows, and the last two lines leave that row out.

Partition pins
==============

The worst point of every variant is a partition's supply pin. The sign-off
run's current file (``ir/VDD.current.csv``) shows why: each partition's whole
current, 61.9 mA, enters the top's grid at the midpoints of its 17 M5 VDD
straps, 3.4 to 4.1 mA at each, at y = 57.652 um for ``u_part0``. In the layout
that current is drawn along each strap's 91.6 um through the partition's
rails, and the partition's own run (0.77%) already counts the drop inside it.
At a midpoint the current of a whole strap has to run along the 0.12 um M5
strap to the nearest stack, 0.463 ohm a square, up to 2.7 um away at the
adopted pitch. A point source per strap gives that segment about 17 times
the current that the layout puts there. No variant of the top's grid that
keeps M6 routable brought these points under 2%. The item stays open; an own
analysis with the partition's current spread along its straps has not yet
been written.
