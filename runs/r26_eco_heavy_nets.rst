R26 and R27: heavy buffer nets in the last ECO round
=====================================================

Two ECO-only runs like R25, on R24's database after the second round and its
extraction, each running round 3, the extraction after it and the ECO's
timing check of each mode and corner, on 4 threads beside R24's sign-off run.
Neither went on to the finished GDS or to sign-off. The capacitance and slew
figures after them come from ``report_check_types -max_slew
-max_capacitance`` on the round's extraction, one corner a session, with the
pad pins that face the board left out. Sign-off's own electrical check was
not run on them.

Cause
-----

R24 failed sign-off's electrical check on three ``sg13g2_buf_1`` that
``repair_design`` had placed in the first ECO round (``fanout9405``,
``fanout9407`` and ``fanout9410``, 315 to 401 fF against 300 fF at slow).
The same session reproduced the two capacitance misses on R24's database,
380.7 and 314.8 fF, and nothing else.

R26: new buffers on the heavy nets
----------------------------------

Round 3 ran the first round's heavy-net step again, which puts a
``sg13g2_buf_4`` beside the driver of every net over 80% of the driver's
limit for its loads more than 100 um away. It buffered 8 nets, and the
capacitance and slew misses were gone at slow. The new buffer on
``u_core.smp_elec[5]`` (265 fF, a register output) sped its far loads past
hold, and the round had judged the new net only by its estimate::

    ECO timing func fast: setup +3.111 ns (0 at 0 or below), hold -0.064 ns (1 at 0 or below), 0 routed nets without parasitics
    ECO timing func slow: setup +0.341 ns (0 at 0 or below), hold -0.025 ns (1 at 0 or below), 0 routed nets without parasitics

on ``u_core.u_bcast.stage_elec[5]``. The step was taken back.

R27: the drivers resized in place
---------------------------------

Round 3 now resizes every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` whose net is
over the same bar to ``sg13g2_buf_4``. No net is added, so the extraction
still holds for the hold check and the delay cells after it. It resized
``fanout9405``, ``fanout9406``, ``fanout9407`` and ``fanout9410`` (253 to
401 fF) and put delay cells in front of the four endpoints of R25. The route
took two detailed-route passes (21 and 10 minutes), with one antenna diode
between them.

.. list-table::
   :header-rows: 1

   * - After round 3
     - R24
     - R26
     - R27
   * - setup WNS, func slow (ns)
     - +0.352
     - +0.341
     - +0.352
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.134, +0.058, -0.026
     - -0.025, -0.062, -0.064
     - +0.134, +0.058, +0.034
   * - logic pins over their capacitance limit, slow
     - 2
     - 0
     - 0
   * - logic pins over their slew limit, slow, typical, fast
     - 0 (sign-off: 3 at slow, by 4 ps)
     - 0
     - 0

R27's script is the one committed after it. Not run on it: the finished GDS,
DRC, LVS and the sign-off run. The next ``make signoff`` runs all three
rounds with it from a clean checkout.
