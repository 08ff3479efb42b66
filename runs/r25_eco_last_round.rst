R25: a last ECO round of delay cells alone
==========================================

An ECO-only run on R24's database after the second round
(``5_4_eco_round2.odb`` and its extraction), in a clone of 5b830fa whose
``flow/eco_hold.tcl`` left ``repair_timing`` out of round 3 and differed
from the committed script only in the wording of one report line. The round
ran on 4 threads beside R24's sign-off run, with the ECO's extraction and
its timing check of each mode and corner afterwards. It did not go on to
the finished GDS or to sign-off.

Cause
-----

In R24, round 3 started from the fast-corner miss of -0.026 ns at
``u_core.u_bcast.bc_elec[18]``, put its only delay cell on another path and
then judged the miss mended, so the delay-cell step after it found nothing
left. The extraction after the round gave the same miss. The delay-cell step
reads the endpoints inside the hold margin from the timing of the
extraction, as long as nothing has been edited, and it puts a
``sg13g2_dlygate4sd1_1`` in front of each that has 0.4 ns of setup to spare.

Fix
---

Round 3 runs the delay-cell step alone. It found four endpoints inside the
0.03 ns margin and gave each a delay cell: ``bc_elec[18]/D``,
``bc_elec[19]/SCD``, ``bc_elec[14]/D`` and ``g_tile[2].u_nco.step_local[1]/SCD``.
Its route took two detailed-route passes (25 and 16 minutes on 4 threads),
one antenna diode between them.

.. list-table::
   :header-rows: 1

   * - ECO timing, after round 3
     - R24 (repair_timing in round 3)
     - R25 (delay cells alone)
   * - func slow, setup and hold (ns)
     - +0.352, +0.134
     - +0.352, +0.134
   * - func typical, setup and hold (ns)
     - +2.677, +0.058
     - +2.677, +0.058
   * - func fast, setup and hold (ns)
     - +3.108, -0.026 (1 endpoint)
     - +3.108, +0.034
   * - shift fast, setup and hold (ns)
     - +3.768, -0.026 (1 endpoint)
     - +3.768, +0.034
   * - cells added in round 3
     - 1
     - 4 delay cells, 1 antenna diode

The worst hold path at the fast corner is now
``u_core.u_detector.noise_stage[0]`` to
``u_core.g_tile[2].u_slice.product_high[0]`` at +0.034 ns, outside the
margin. Not run: the finished GDS, DRC, LVS and the sign-off run on this
database. The next ``make signoff`` runs all three rounds from a clean
checkout with this script.
