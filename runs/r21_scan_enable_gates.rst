R21: inferred clock gates on scan_en, checked at gate level
===========================================================

Commit ac80f23, ``make final NUM_CORES=8`` in a clean clone (1 h 7 min), then
sign-off's design, structure, equivalence, gate-level, crossing, timing, clock,
electrical and constraint groups and the project's scan, reset, exception,
gated-share and power checks. DRC, LVS and the other groups were not run.

Cause
-----

The bench of a989eda checks the BIST run length exactly. On R17's final
netlist the ``bist`` run failed in test mode with every seed::

    BENCH FAIL [bist] at 882881.9 ns: BIST in test mode: bist_done rose 3078 cycles after the edge that sampled bist_start, expected 5126

Synthesis puts the nine BIST address flops behind an inferred clock gate
(``u_core.u_mbist._762_``), whose enable holds the address for the first
operation at each address. The floorplan step joined the test enable of every
inferred gate to ``test_mode``, so in test mode the address moved on every
edge: March elements 1 to 4 took 512 cycles instead of 1,024 (2,048 cycles
short), and the netlist read even and wrote odd addresses. A trace of the RTL
and the netlist agreed on every signal up to that edge. The equivalence check
holds ``test_mode`` at 0 and could not see it.

Fix
---

The inferred gates' test enables join ``scan_en`` instead (159 gates), so
they open for shift and follow their enables in capture and in a BIST run in
test mode. The gates of the RTL (root, hypotheses, receiver) stay on
``test_mode``. Both timing modes see the same constants as before, since the
func SDC holds both pins at 0 and the shift SDC both at 1.

Results
-------

::

    PASS  equiv        6 of 6 items passed, 37 s
    FAIL  electrical   17 of 19 items passed, 79 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout9422/X 327 fF (at most 300)
    PASS  slack        36 of 36 items passed, 79 s
    PASS  clocks       25 of 25 items passed, 151 s
    FAIL  gatesim      24 of 25 items passed, 419 s
            fail pending/final/test=bist: nothing fails under the pending row srx_chip:gatesim:final/test=bist: remove the row

The ``bist`` run passes at gate level, and the pending row for it was taken
out. The scan shift through the four chains, the planted chain faults, the
four-state reset check, the shift-exception proof (273 pins) and the gated
share (97.5%) pass.

The placement differs from R20 because the scan enable net has 159 more
loads. Setup at the slow corner
is +0.361 ns (R20 +0.561 ns), hold at fast +0.038 ns, and the locked power
ratio 47.8% (R20 47.5%), idle 12.3%.

The one capacitance miss is a ``sg13g2_buf_1`` (``fanout9422``) that
``repair_design`` put in the hold ECO's second round on a branch of 12 loads
spread over 700 by 800 um, which that round only estimates. The extraction
gave 327 fF. The ECO was run again on R21's routed database with
``repair_design`` in the first round only (R21b). The buffer was gone, but
one broadcast path then missed hold at the fast corner::

    ECO timing func fast: setup +3.108 ns (0 at 0 or below), hold -0.026 ns (1 at 0 or below)

The path runs from ``u_bcast.stage_elec[4]`` to ``u_bcast.bc_elec[18]``, whose
clock arrives 0.75 ns later at the fast corner, because the first round put
the ``bc_elec`` registers behind a buffer of their own. The second round had
estimated +0.032 ns for it after its delay cell, so its estimate of the new
nets was 0.058 ns short of the extraction, more than its margin of 0.03 ns.
A third try raised the hold margin of both rounds to 0.06 ns on the command
line (R21c, ECO only, not committed). Hold then passed, but the extra delay
cells cost setup at the slow corner::

    ECO timing func slow: setup -0.086 ns (8 at 0 or below), hold +0.180 ns (0 at 0 or below)
    ECO timing func fast: setup +3.118 ns (0 at 0 or below), hold +0.015 ns (0 at 0 or below)

The committed ECO keeps ``repair_design`` in the first round only and the
margin at 0.03 ns, and the hold miss of R21b stands in the pending list. A
wider margin moves the miss to setup, so the next step is a third round on
the second round's extraction that repairs only the endpoints left, with
delay cells where setup has room.
