=============
Arrowroot-TAU
=============

Arrowroot-TAU is the image-atomic unit of a GPU shader core. It executes
shader image atomics on a 16 KB tile held in 16 SRAM banks, in four bank
partitions around a central spine, at 1.1 GHz in ASAP7.

* `Specification <spec.html>`_ gives the design, its floorplan and clocking,
  and the targets.
* `Interface <interface.html>`_ gives what is seen at the ports and registers,
  with the outcome wherever requests meet.
* `Integration notes <integration.html>`_ cover clocks, resets, pins,
  budgets, scan, power and the hand-off views.
* `Design review <design_review.html>`_ keeps the faults found in the plan
  and what covers them.
* `Pin order <pin_order.html>`_ lists every pin of both levels with its side,
  layer and position. It is generated from the final DEFs.
* `Release 1.0 <release.html>`_ is the draft of the first release, which is
  not signed off.
