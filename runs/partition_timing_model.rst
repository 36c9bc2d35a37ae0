=========================
Partition: timing model
=========================

Flat timing of the clean build of commit 5a7b66a showed the partition's
timing model optimistic by up to 309.1 ps of setup at ``rsp_data`` (SS) and
112.8 ps of hold at its inputs, which hid 3 setup and 166 hold misses from
every tool that reads the model at the top. Four faults were found in the
model that ``write_timing_model`` wrote:

* Its clock-to-output and check arcs leave out the partition's clock
  insertion, which it puts in ``min/max_clock_tree_path`` groups, and OpenSTA
  applies no such group: a one-instance wrapper showed 0 ps of clock network
  delay at the partition and 275.6 ps from its clock pin to
  ``rsp_data[14]``, where the partition alone gives 552.8 ps.
  ``set_clock_latency`` on the instance's clock pin replaces the propagated
  arrival, so it is no remedy.
* The view session extracted parasitics but never read them back, so the
  model was timed without wires (35,619 drivers unannotated; insertion 172 to
  226 ps against 245 to 317 ps).
* With wires read, its transition tables are hundreds of ps too slow (458 ps
  at ``scan_out[1]`` into 1.4 fF, about 20 ps in the partition).
* Its check arcs are scalars, while the top's broadcast reaches some inputs
  with about 550 ps of transition.

``flow/partition/views.tcl`` now reads the SPEF back, and rewrites the model
from the partition's own timing at each pin: setup and hold arcs over the
input transition (10 to 640 ps), with the clock insertion and the partition's
derates in them, and clock-to-output and transition tables measured at each
load from 1 to 128 fF, divided by the top's derate so that the top's own 5%
restores them. OpenSTA keeps one arc per pin pair, so the SS and TT models take
the latest arrival (hold at outputs up to 21.9 ps optimistic) and the FF model
the earliest (setup at outputs up to 12.6 ps optimistic).

``make check-timing-model`` times the partition alone and a wrapper around its
model with the same port times, at all 863 signal pins, as constrained and
with every input at 250 ps and every output at 30 fF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Corrected model (largest setup / hold difference)
     - Model of the clean build
   * - SS
     - PASS, -0.6 / +0.6 ps
     - FAIL, +259.4 / -234.7 ps at ``rsp_data[14]``
   * - TT
     - PASS, -0.4 / +0.4 ps
     - FAIL, +208.5 / -188.6 ps
   * - FF
     - PASS, -0.3 / +0.3 ps
     - FAIL, +175.9 / -159.2 ps

Against flat timing (``make check-flat-timing``, the clean build's top and
partition netlists with their sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup difference, hidden misses (before / after)
     - Hold optimism, hidden misses (before / after)
   * - SS
     - +309.1 ps, 3 / -31.1 ps (23.8 ps optimistic at most), 0
     - 112.8 ps, 21 / 38.4 ps, 1
   * - TT
     - +217.0 ps, 0 / -24.1 ps (16.3), 0
     - 93.4 ps, 30 / 26.0 ps, 0
   * - FF
     - +175.7 ps, 0 / +21.1 ps (21.1), 0
     - 79.1 ps, 115 / 7.8 ps, 5

The hidden misses left are within 2.6 ps of zero. The 16 scan inputs differ
by up to 16.2 ps (setup) and 14.0 ps (hold) at SS, which was not traced. The
mean insertion that the top's clock tree reads from the SS model rose from
199.2 to 281.5 ps, so the top's tree is built again. The top's own model
(``flow/top/views.tcl``) is written the old way and has not been corrected;
the shift mode was not compared.
