R40: a third build of release 1.2.1, and the kit's extra DRC rules
==================================================================

The sign-off command was installed again on this machine after R39 (the
version is still 1.6d). R40 builds release 1.2.1 once more from an empty
clone, runs both sign-off configurations under the new installation, tries
the routing top-layer ``tool:`` rows again, and runs the two decks that R39
left out: the kit's extra DRC rules, and a stricter copy of its antenna deck.

How it ran
----------

Every step ran on one machine, with ``NUM_CORES=8`` as the Makefile fixes it.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Step
   * - 09:37 to 11:09
     - 337a562
     - ``make signoff`` in a clone with an empty build folder: synthesis to the base's finished GDS (56 min), the functional ECO to its finished GDS (19 min), both sign-off runs, the project checks and the hand-off reports
   * - 09:36 to 11:18
     - 337a562
     - the drc group alone on R39's ECO'd GDS, from a copy of the ECO's configuration with ``extra_rules = true``, at four threads (``--only drc -j 4``)
   * - 09:35 to 09:50
     - none
     - the stricter antenna deck of the sign-off notes (the kit's ``antenna.drc`` with diodes and drivers not counted as protection) on R39's ECO'd GDS, one thread
   * - 10:03 to 10:14
     - 337a562
     - ``.ci/run`` in another empty clone with an empty HOME: passed in 10 min 42 s, beside the runs above
   * - 12:27 to 14:07
     - 11a66db
     - ``make signoff`` in R40's clone with the ECO's configuration running the extra rules; nothing was rebuilt
   * - 14:26 to 14:42
     - 11a66db
     - ``make signoff-release`` on the same built files

An earlier start of that last step, at 11:53, was a dry run of make whose
recursive make lines ran for real. It was stopped at 12:27, before its ECO's
DRC had ended, and the run from 12:27 wrote its outputs again.

A third build
-------------

R40's base and ECO'd results match R39's byte for byte: the netlists
``6_final.v``, the databases ``6_final.odb``, the DEF and the finished GDS
``6_final_fill.gds`` of both. The files that differ are those with a date
inside them (``6_final.spef``, the SDC files of the ECO, and the GDS files
before seal ring and fill). Every figure of both sign-off reports is R39's,
apart from the RTL simulation time. This is the third build of one flow to
the same bytes (R38's base twice, and R39 with R40), all on this machine, so
the spread between machines is still not measured.

The tool rows
-------------

The routing group gives the same 40 nets on TopMetal2 on R39's and R40's
databases as before, the first five of them::

   fail top_layer: 40 nets above Metal5: afe_clk on TopMetal2 at 1427.000 105.000 um,
   afe_conv_clk on TopMetal2 at 771.000 105.000 um, afe_data[0] on TopMetal2 at
   2001.000 105.000 um, afe_data[10] on TopMetal2 at 1017.000 105.000 um,
   afe_data[11] on TopMetal2 at 935.000 105.000 um and 35 more

These are the port pins on the bond pads (y = 105 um is the middle of the
south bond pads), which carry no wire. The rows keep their ``tool:`` reason.

The extra DRC rules
-------------------

On R39's GDS, which is R40's, the drc group with the extra rules gave::

   PASS  drc          3 of 3 items passed, 6105 s
           note: not counted: 769 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The two decks that had not ended after 4 h 20 min in R24 ended within the
run's 1 h 42 min, on a busier machine. The ECO's configuration now runs them
in every sign-off run (``extra_rules = true``), since that is the chip that
is handed off. ``make signoff`` at 11a66db then gave, as printed::

   PASS  scan-shift
   PASS  scan-faults
   PASS  power-ratios
   PASS  clock-tree
   PASS  utilization
   PASS  route-layers
   PASS  gated-share
   PASS  xcheck
   PASS  clock-stop
   PASS  control-gate-proof
   PASS  shift-exceptions
   SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN srx_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   PASS  handoff-reports

with the ECO's drc group at ``PASS  drc  3 of 3 items passed, 5936 s``.
Both record checks passed (17 of 17), as did the ECO's frozen check (7 of 7)
and goals (8 of 8). The whole step took 100 minutes, against 17 minutes from the ECO's finished
GDS to the end of the first step, since the extra rules are its longest check. The base keeps the release's deck, because the release bars
leave the extra rules out above 10,000 cells.

The stricter antenna deck
-------------------------

The sign-off notes warn that the kit's antenna deck passes a net whose driver
is joined only by a higher metal, and give a stricter copy of it. On R39's
GDS that copy reported no marker in 14 min 28 s. To see it fail once, it
was run on a small GDS of our own in the same step: one ``sg13g2_inv_1`` with
a Metal1 bar of 300 by 0.25 um on its input. Both the stricter copy and the
kit's deck flagged the bar on every metal layer (14 markers each,
``Ant.b_Metal1`` to ``Ant.b_TopMetal2``). The script that draws that input
and the deck copy are not in the project.

``make signoff-release`` on the same files gave::

   FAIL  routing      5 of 6 items passed, 436 s
   SIGNOFF FAIL srx_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

with DRC over the main rules and density only (``PASS  drc  3 of 3 items
passed, 906 s``), as the release bars do above 10,000 cells. The release run
fails on the top-layer row alone, since its bars fail every open row.
``.ci/run`` at eaab41c, in an empty clone with an empty HOME, passed in
11 min 7 s.

Misses and what was not checked
-------------------------------

- The routing top-layer rows stay open under ``tool:``. The design is not
  signed off.
- No build was made on another machine.
- The four mutant survivors of R39 are unchanged (the same four lines in
  R40's mutant check), with no new bench test.
- A chip reset in mid-BIST can still break the BIST_EN rule for one access
  (review row 42).
