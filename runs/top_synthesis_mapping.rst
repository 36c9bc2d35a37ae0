=====================================
Top: technology mapping of the spine
=====================================

``flow/synth.tcl`` first mapped both levels with ABC's least-delay script
(``flow/abc_delay.script``: ``dch`` then ``map -B 0.9`` with no target, then
buffering and sizing). For ``tau_top`` that gave 70,858 cells in the flat
netlist, against a planned size of 20,000, and the sign-off size check allows 1.5
times the locked setting of 40,000 (twice the estimate), so 60,000. The hierarchical quick map of the same RTL gave 50,873, so
most of the growth was the mapping and not the logic.

Four syntheses of the RTL at commit feebaf4's parent were compared in
scratch folders, each timed in OpenSTA at 909 ps with 27 ps uncertainty and
5% derates, ideal clocks and no wires (the partitions as black boxes):

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - worst core_clk slack
   * - least delay, no target (before)
     - 70,858
     - +86 ps
   * - least delay with ``map -D 700`` or ``-D 550``
     - 70,858
     - not timed (same netlist)
   * - ABC's default script, ``abc -D 750``
     - 53,244
     - -23 ps
   * - ABC's default script, ``abc -D 600``
     - 53,244
     - not timed (same netlist)

The top now uses ABC's default script at a 750 ps target, and the partition
keeps the least-delay script, since its FADD loop sets the clock. The cost is
on the return stage (E9): the worst paths with the default script end at the
queue macros' write data::

    u_return_queue.g_macro[1].u_queue.u_macro/wdata_in[29] (fakeregfile_128x64)   832   855   -23 (VIOLATED)

That stage is fixed in the RTL (see the record of the top's placement), not
by mapping. The same change took out a fault of the black-box handling:
slang copies the partition's generate-scope constants onto its instances as
parameters, which OpenSTA cannot read; ``flow/synth.tcl`` now strips them
before the netlist is written.
