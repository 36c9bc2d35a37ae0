=====================================
Partition: repair on the routed block
=====================================

``flow/partition/eco.tcl`` repairs the routed partition with the
parasitics of its own route stage and routes again only what changed: the
slew, capacitance and clock-slew items and the hold miss of the sign-off
run (``runs/signoff.rst``, the clean checkout of commit 5a7b66a). It is not
yet a stage of ``make``'s flow. Both runs below read that checkout's
``final.odb`` and ``final.spef`` in a scratch folder (THREADS=4), beside the
clean build's top route.

Repair
======

With the route stage's extracted parasitics (SS and FF loaded):

- 203 slew violations at the loaded corners, no capacitance violation;
  ``repair_design -slew_margin 10 -cap_margin 10`` found 20 nets over
  and inserted 13 buffers in 20 nets, resizing 3 cells.
- Clock slew: sign-off judges clock pins at TT against 60 ps; the session
  loads SS, so the bar at SS is scaled by the routed tree's SS-to-TT slew
  ratio. Read on the same database one corner a session, that ratio is
  1.24 (median over clock nets with a sink over 20 ps at TT, 0.99 to
  1.39), and the 11 clock nets over 60 ps at TT have their worst sink at
  68.3 to 156.8 ps at SS. With the bar at 70 ps, 9 of them had their
  driving buffer taken one size up (eight BUFx12 to BUFx16f, one BUFx8 to
  BUFx12); the two at 68.3 and 69.6 ps were left, so the script's default
  bar is 65 ps from now on. One size up is not expected to bring the
  worst net (150.2 ps at TT on a BUFx12 with 18 sinks) under 60 ps; that
  was not measured, since neither run reached an extracted result.
- Hold with a 10 ps margin: 104 endpoints, 100 hold buffers.
- Setup is not repaired: on the partition's global-route database, ten
  passes of ``repair_timing -setup`` moved 337 cells to SLVT for about
  1 ps.
- 125 cells new, resized or moved by legalization (the others locked
  meanwhile); 252 nets to route again, of which 139 had wires, taken off.

Detailed route
==============

The first run extracted parasitics in the session before routing. It
ended without a message in its log once the router had started (its
error output was not kept, and its memory was not watched); a second one
met 721,479 markers at 60% of
the router's first iteration, all over the core, with 12.7 GB in use; it
was stopped. Extraction drops the router's patches (the route stage writes
its database before extracting for that reason), which would explain
markers everywhere. The script now reads the route stage's SPEF instead.

The third run, reading the SPEF: the router's iterations ended on 9,514,
4,244, 3,521, 2,987 and 2,795 markers, against the 223 that the routed
database had, and slower than the partition's own route from scratch
(1,529 after its fifth iteration). The router reworks the whole core, not
only the 252 nets. The run was stopped there, about 40 minutes into routing, to
leave the cores to the top's sign-off run. Which wires the router finds at
fault all over the core was not traced; the trap list's hint (destroying
the wires of nets that the router stops on) does not apply, since it did
not stop.
