R16: profile memory in the detector's corner, timing met at every corner
========================================================================

Commit 644ef75, ``make final finish NUM_CORES=8`` in a clean clone from R15's
synthesis, then ``signoff run`` of every group but DRC and the project's
checks. The only change against R15 is the profile memory's place, in the
east corner of the detector's region.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (three rows)
     - R15
     - R16
   * - largest empty square, placed
     - 430 um
     - not measured
     - 220 um
   * - detector cells moved over 20 um in legalization
     - not measured
     - 1,178 of 9,835
     - 448 of 9,875
   * - legalization displacement (mean)
     - 208,185 um (5.1 um)
     - not measured
     - 207,673 um (5.1 um)
   * - global route, tracks used, overflow
     - 0 overflow
     - 12.5%, 0
     - 11.9%, 0
   * - setup at the slow corner after routing, func
     - +0.050 ns
     - -4.377 ns
     - +0.450 ns

Sign-off timing, extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.450 (``mbist.busy`` to ``detector.noise_pair[1]``)
     - +0.172
   * - func
     - typical
     - +2.692
     - +0.089
   * - func
     - fast
     - +3.117
     - +0.014
   * - shift
     - slow, typical, fast
     - +2.830, +3.695, +3.726
     - +0.172, +0.089, +0.014

The hold ECO added 42 delay cells and 3 antenna diodes. Hold, both port
skew limits and setup pass. The three rows of signoff/pending for them
failed as covering nothing. The clk_half test leg got one delay cell and the
chain heads are three bits of the slot loop's ``correction`` register.

What failed
-----------

Sign-off's electrical and clock checks found two new misses::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_afe_rx.active$_DFF_PN0_/Q 322.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 413.56 ps (at most 150), u_core.u_afe_rx.err_overflow$_DFF_PN0_/CLK; 34 of 4890 pins over

Both come from the spread floorplan and the sparse always-on registers. With
the load enables, few registers stay on the ungated clock, and the tree left
leaf nets of up to 1.97 mm behind one buffer (ten clock nets over 1 mm, the
always-on branch, one leaf of the root gate's tree and the per-lane broadcast
gate). ``rx_active`` runs 1.6 mm from the receiver to the clock and reset
unit in the west column. The hold ECO now also splits every clock net over
800 um of wire, with one buffer for each group of loads more than 400 um from
the driver, and runs ``repair_design`` with 10% margins on the extracted
parasitics (cd0359f, R16b).

Power
-----

``make power-ratios`` on the routed chip: full load 22.789 mW, locked
10.591 mW (46.5%), idle 2.532 mW (11.1%, stopped window 2.345 mW). Idle meets
its 15% and locked misses 45% by 1.5 points. At the tree, with parasitics
estimated from placement, R15's RTL gave 44.9%. Routing raised full load by
2.0 mW and locked by 1.3 mW, so the ratio rose.
