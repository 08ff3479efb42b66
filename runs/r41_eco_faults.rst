R41: the ECO with the fixes of three faults found after release 1.2.1
=====================================================================

Three faults were found in simulation of the release 1.2.1 RTL and in its
constraints (design review, rows 50 to 52). R41 rebuilt release 1.1 from an
empty build folder at 0ce4955 (80 minutes at eight threads; its design and flow files are release 1.2.1's) and tried the
functional ECO on its final database with their patches. It did not go on to
``make signoff``, so no release carries these patches yet.

Slot loop at the least burst period
-----------------------------------

A tracking step may move the tip window up to 127 samples earlier, so two
tip windows can open P - 127 samples apart while the detector's schedule
assumes P. The patch (now ``eco/staged/70_slot_loop_least_period.patch``)
limits a step earlier to ``P - Pmin`` held to 0 to 127, with
``Pmin = 128 x (TIP_FRAMES + RING_FRAMES) + RING_OFFSET + 256``. Its bench part
(``eco/staged/80_bench_window_spacing.patch``) fails on the release 1.2.1
RTL and passes with the patch, and with it sign-off's bench, coverage and
mutant checks pass (a first version of the part let a mutant of bit 12 of the
excess live, and a case 4,146 samples above the least period now kills it).

The limit did not close timing in the ECO. Its operands come from the
register file, whose clock arrives about 2.4 ns after the slot loop's, and the
ECO builds the subtractions from small cells placed between the two units:

.. list-table::
   :header-rows: 1

   * - Try
     - Logic
     - Worst setup, slow, before the ECO's repair round
     - After the repair round
   * - 1
     - limit formed combinationally into ``correction``
     - -4.852 ns
     - -3.032 ns (``correction[4]``, from ``cfg_ring_frames[0]``)
   * - 2
     - excess registered once
     - -2.713 ns (``period_excess[16]``, from ``cfg_tip_frames[0]``)
     - not reached: the hold round stopped on RSZ-0074 at ``cfg_burst_period[0]``
   * - 3
     - two registered steps while the loop works
     - -3.497 ns (``period_less_offset[15]``, a ripple of 22 cells from ``cfg_ring_offset[1]``)
     - not run

In try 3 the 35 new registers also sat behind a new clock gate, which the ECO
cannot stitch into the scan chains. The two patches were moved out of
``eco/`` and the fault stays open: it needs a layout run in which synthesis
and placement build the subtractions, or settings copied next to the loop.

Slice check on a BIST start
---------------------------

Patch 71 leaves the detector slice's queue check off from a BIST start until
the next pass clears the queue. It adds no cell: synthesis removes the flag
with the assertions. Patch 81 starts BIST across the passes in the run
``bist``; on the release 1.2.1 RTL the check fires at the first start, about
four cycles after BIST_BUSY rises (verification document, section "Faults
after release 1.2.1").

Soft-reset assertion through the clear arcs
-------------------------------------------

``make reset-arcs`` enables OpenSTA's preset and clear arcs and times every
path that a register driving clear pins (``dp_release``, ``afe_hold``)
launches through them, on to registers whose state a reset defines and that
the same assertion does not hold, to clock gates of such registers and to
ports. On the release 1.1 database (func, slow):

::

    setup endpoints with negative slack: 3
      -1.033 u_core.u_clk_rst.dp_release$_DFF_PN0_ u_core.u_clk_rst.u_host_gate.u_cell/GATE
      -0.442 u_core.u_clk_rst.dp_release$_DFF_PN0_ u_core.u_regfile._1908_/GATE
      -0.016 u_core.u_clk_rst.dp_release$_DFF_PN0_ u_core.u_regfile.irq_n$_DFFE_PN1P_/D

All three run through ``u_core.u_detector.report_push``, which DP_RESET
cleared, and its 2.2 ns of hold delay cells, then through the report FIFO into
the register file. Shift mode has no such path, since its case analysis holds
every clear pin. Patch 72 takes the report push and the report FIFO out of
the datapath reset, clears them by DP_RESET on the edge on which that reset
asserts, and runs the push on the ungated core clock. A first version left the
push on the detector's control gate, which then counted as the gate of a kept
register and failed at -3.163 ns.

The ECO of patches 71, 72 and 81
--------------------------------

With the slot loop patches moved out, the ECO (at a26713c) added 127 cells,
swept 58 and stitched one register, and closed timing on its own extraction:

::

    ECO timing func slow: setup +0.039 ns (0 at 0 or below), hold +0.042 ns (0 at 0 or below)
    ECO timing func typ: setup +3.068 ns (0 at 0 or below), hold +0.045 ns (0 at 0 or below)
    ECO timing func fast: setup +3.399 ns (0 at 0 or below), hold +0.032 ns (0 at 0 or below)
    ECO timing shift slow: setup +2.910 ns (0 at 0 or below), hold +0.042 ns (0 at 0 or below)
    ECO timing shift typ: setup +3.808 ns (0 at 0 or below), hold +0.045 ns (0 at 0 or below)
    ECO timing shift fast: setup +3.789 ns (0 at 0 or below), hold +0.032 ns (0 at 0 or below)

``make reset-arcs`` on its final database failed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, worst
     - Hold, worst
     - Endpoints counted (setup, hold)
   * - func slow
     - -2.422 ns
     - +3.839 ns
     - 101, 84
   * - func typical
     - +1.953 ns
     - +2.283 ns
     - 101, 84
   * - func fast
     - +4.337 ns
     - +1.400 ns
     - 101, 84
   * - shift, all corners
     - none
     - none
     - 0, 0 (every clear pin constant)

The three endpoints of the release database pass, and two new ones fail: the
data and scan-data pins of ``report_push``. The ECO gave the push register a
clock from the pad side of the tree, 0.78 ns after the source against about
4 ns for the rest of the core, and the path from ``dp_release`` through the
cleared detector step into its data input arrives 2.4 ns too late for it.
DP_RESET itself holds that input at 0 in the cycles concerned, but the timing
check cannot see this, so the miss stands in ``signoff/pending`` with this
cause. The frozen check passed on it (7 of 7) once its exception list named
the 58 swept cells and the report push's new clock buffer, and the goals
passed: 162 cells added, 58 removed, 0 resized, 0 moved, 454 nets routed
again.

What was not run
----------------

``make signoff`` and ``make signoff-release`` on this ECO, the record check,
and the project checks other than ``make reset-arcs``. The control-gate
proof covers the detector of release 1.1, and the report path patch takes one
term out of that gate's enable, which no proof has covered.
