=======================================
Top: the return stage and the tile port
=======================================

The first placed top (``make top-place`` with ``PARTITION_STAGE=place``, the
partitions as abstracts of their placed database, THREADS=4) missed setup by
222.5 ps with 1,103 failing endpoints, all on the return path or the tile
read data::

    failing setup endpoints: 1103
    worst slack max -222.48
    tns max -160671.28

The failing endpoints were 256 each on the queue macros' write data,
``ret_data``, the collect registers and the prefetch registers, 38 prefix
registers, 35 broadcast operand registers and four ``tile_rsp_data`` ports.
The worst path ran from the gather register (E8) through a 16:1 bank select,
a 32-bit prefix add that ABC had mapped as a ripple chain, the merge, and a
long wire to the output register at the north edge: about 27 stages, of
which wires and buffers took roughly 350 ps.

Three causes were fixed together:

* The bank and channel select moved into the gather stage (E8). Each lane's
  one-hot bank select and each bank's channel are decoded a cycle earlier and
  registered, so E8 selects from the four partitions' response rows with a
  balanced AND-OR and keeps 8 x 32 bits instead of 1,024. The return stage
  (E9) keeps only the prefix add or compare and the merge. The top lost 804
  flops.
* ABC's default script at a 750 ps target had flattened the prefix adders
  into ripple chains. At 600 ps the same RTL maps them as trees with the same
  cell count, and the unplaced slack went from +15 ps to +89 ps.
* ``tile_rsp_data`` left through the read buffer's 8:1 multiplexer. A 256-bit
  output register now drives it, with a bypass that keeps the 8-cycle read
  latency; before placement the output leaves its flop through one inverter
  (108 ps against the 517 ps available).

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - top cells (synthesized)
     - 53,246
     - 50,821
   * - top flops
     - 12,778
     - 11,973
   * - worst unplaced core_clk slack
     - -22.9 ps
     - +89 ps

The top was then placed again from the new netlist (``make top-place
PARTITION_STAGE=place``, THREADS=8), once as before and once with
``repair_timing -setup`` added ahead of legalization in
``flow/top/place.tcl``, as the partition's flow already had:

.. list-table::
   :header-rows: 1

   * - Placed top
     - WNS
     - TNS
     - failing endpoints
     - top cells, rows
   * - before the fixes
     - -222.5 ps
     - -160.7 ns
     - 1,103
     - 9,457 um2, 55.1%
   * - after, without setup repair
     - -142.5 ps
     - -21.0 ns
     - 739
     - 8,598 um2, 50.1%
   * - after, with setup repair
     - -19.4 ps
     - -24.3 ps
     - 2
     - 8,597 um2, 50.1%

The repair resized 476 cells (424 of them to SLVT) and moved 24 buffers::

    [INFO RSZ-0051] Resized 476 instances: 52 up, 0 up match, 0 down, 424 VT
    ret_data[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.33  857.75  -19.42 (VIOLATED)
    u_return_queue.g_macro[0].u_queue.u_macro/wdata_in[10] (fakeregfile_128x64)  832.00  836.92   -4.92 (VIOLATED)

The two misses are on the return stage. The partitions are abstracts of their
placed database with an ideal clock, so paths into and out of them are not
yet timed against a built tree, and 120 of the 646 broadcast registers still
lie in the north and south bands instead of the spine.
