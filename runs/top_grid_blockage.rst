Top: the grid's M5 straps stop at every partition
=================================================

The routed top on the 8-row stacks (``top_route_grid.rst``) had 7.58% (VDD)
and 10.17% (VSS) of static drop, over 2% in the top's own cells at the east
ends of the bands north and south of the partitions, and one LVS short group
joining VDD, VSS and ``scan_out[2]`` of ``u_part2`` and ``u_part3``. Both come
from one cause in ``flow/top/pdn.tcl``.

What the grid held
------------------

The power-grid stage of the clean build of commit 57a6198 (its
``4_pdn.odb``) was read shape by shape in OpenROAD: every M5 supply wire with
x above 150 um, and the partitions' boxes.

- ``u_part0`` (R0) and ``u_part1`` (MX), x 0 to 90.774 um: the top's M5
  straps stop at the partitions, e.g. VSS at x 1.5 um from y 0.517 to 11.727
  and from 205.75 to 216.023 um. There the top's straps lie beside the
  partitions' own M5 straps of the other net, and pdngen cut them where they
  would have met.
- ``u_part2`` (MY) and ``u_part3`` (R180), x 169.362 to 260.136 um: mirrored,
  the partitions' own straps lie about 2 um from the top's, so nothing cut
  them. From x 174.3 to 217.692 um the top's straps ran from y 0.517 to
  104.298 um and from 113.95 to 216.023 um, across both partitions; at
  x 217.5 um a VSS strap crosses the partitions' ``scan_out[2]`` pin on their
  north edge (x 42.67 um in the partition, 217.466 um in the top), which is
  the LVS short group.
- East of x 217.7 um the straps ran the whole height, y 0.517 to 216.023 um.
  The step that takes the M5 straps out of the channels between a south and
  a north partition goes by a shape's centre, and these centres (y 108.3 um)
  lie in the east channel, so it took the straps out whole: the bands had no
  M5 from x 217.7 um to the die's east edge, and their cells were fed along
  their M1 and M2 rails.

The change
----------

``flow/top/pdn.tcl`` now blocks M5 over the partitions (leaving their M5
pins open, as before) before ``pdngen``, not after it, so pdngen cuts the
top's straps at every partition. ``flow/top/grid_check.tcl`` then stops the
stage if any M5 supply strap reaches more than 1 um into a partition. On
57a6198's power-grid database that check fails, as it should::

  [ERROR FLW-0138] 36 of 168 M5 supply straps reach more than 1 um into a partition

and on the database with the change it passes::

  [INFO FLW-0139] 196 M5 supply straps, none more than 1 um into a partition

With the change the east straps end at the partitions (VSS at x 174.3 um
from 0.517 to 8.663 and from 206.112 to 216.023 um) and the bands have straps
up to x 255 um. The stack vias onto the partitions' own straps are unchanged
(120 VSS stacks in each 20 um column over a partition, west and east).

Drop on the placed top
----------------------

A scratch estimate, not a sign-off figure: OpenROAD's ``analyze_power_grid``
on the placed top (``7_place.odb``) at TT, with the cells' power from STA's
default activity (235 mW in all), each partition's 43.37 mW (its last
sign-off power) set on its instance, and the bumps of
``signoff/tau_top.bumps.toml`` as the only feed points. The script is a
scratch file and is not in the repository. Worst drop in each 40 um square,
in percent of 0.7 V, south row first:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst in the bands, x 200 to 260 um
   * - 57a6198
     - 7.21% at (260.1, 7.3) um
     - 8.09% at (259.3, 7.6) um
     - 5.92 and 7.21% (VDD), 6.38 and 8.09% (VSS), south band
   * - with the change
     - 4.16% at ``u_part3``'s feed point
     - 4.50% at ``u_part0``'s feed point
     - 0.83 and 0.92% (VDD), 0.33 and 0.25% (VSS), south band

What stays over 2% in the estimate is the partitions' feed points (3.1 to
4.5%), where the whole partition current enters each M5 strap at one point,
as sign-off models it, and the north spine at x 80 to 120 um, y 160 to
200 um (2.12% VDD), beside the queue macros.
