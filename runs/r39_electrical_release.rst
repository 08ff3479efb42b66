R39: release 1.2.1, the electrical fixes, and a second build of the base
=========================================================================

R38 (release 1.2) ended SIGNOFF OPEN with an electrical item in each
configuration beside the routing top-layer ``tool:`` rows. R39 mends both in
the flow and builds again from a clean clone.

How it ran
----------

All steps ran on one machine, in a folder cloned empty from bd00f5c (the last
commit of R38's release), with ``NUM_CORES=8`` as the Makefile fixes it.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Step
   * - 05:56 to 07:09
     - bd00f5c
     - the base flow to its finished GDS, as R38 built it (the second full build, below)
   * - 07:10 to 08:16
     - d03b761
     - ``make eco-flow``: the base's hold ECO and finish again with the new last round, then the ECO, its finish, hand-off views and pictures; every earlier base stage was up to date by its input hashes
   * - 08:19 to 08:25
     - 9e141d7
     - ``signoff run --record`` of both configurations, into ``runs/signoff.csv``
   * - 08:29 to 08:57
     - 4c8bb5e
     - ``make signoff``: nothing to rebuild, both sign-off runs, the project checks, the hand-off reports
   * - 08:57 to 09:12
     - 4c8bb5e
     - ``make signoff-release`` on the same built files

Beside it, a second clone (the one of R38) ran the same fixes a few minutes
ahead as a trial, also at eight threads. Its base and ECO databases, netlists,
DEFs and finished GDS files are byte for byte those of R39.

The two fixes
-------------

The ECO's shift-reset gate. The new ``sg13g2_nor2_1`` that drives the SPI
target's 46 shift resets (``eco_u_core.u_spi._323_``; R38's record names it
``sg13g2_and3_1`` in error) starts by its inputs, next to the new transfer
flag, while its loads lie 1.7 mm away. The fanout step now puts a
``sg13g2_buf_4`` every 500 um on the path from such a gate to its
``sg13g2_buf_8`` trunk: three repeaters here. On sign-off's extraction of
the ECO's routed database the gate drives 82 fF at 1.07 ns of slew at the slow
corner, against 315 fF and 4.0 ns in R38.

The base's slice score flop. ``u_core.g_tile[2].u_slice.score[21]`` drove
305 fF against 300 fF on every extraction of the base's hold ECO from the
first round on, and no round took it: the long-net step starts at 80% of the
cell's Liberty limit, ``repair_design`` works on estimates, and the third
round resized buffers only. The third round now gives the driver of every
signal net over a capacitance or slew limit on the extraction the next size
of its cell. In R39 that is this flop alone (``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2``); the output pads' board side is left to sign-off, as
before. Setup and hold at sign-off stayed as in R38 (+0.054 and +0.033 ns).
Since the base no longer has a net over its limit, the ECO resizes no start
cell, and its frozen exception for that flop was removed (the frozen check has an
item for exceptions that match no change).

Sign-off
--------

As printed, ``make signoff``:

.. code-block:: text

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

and ``make signoff-release``:

.. code-block:: text

   SIGNOFF FAIL srx_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The only open item in each is the routing top-layer ``tool:`` row: the check
counts the 40 port pins on the bond pads (TopMetal2), which carry no wire,
and lists the same 40 nets as on R35's, R36's and R38's databases with
signoff 1.6d. The release run fails on that row alone, since the release
bars fail every open row. Both record checks passed (17 of 17 items). The
ECO's frozen check passed (7 of 7, with 22 placement and 4 clock-tree
exceptions and none unmatched), and its goals (8 of 8): 89 cells added, 22
removed, 0 resized, 0 moved, 301 nets routed again. Electrical passed in
both (19 of 19 items). Equivalence, the RTL comparison, gate-level
simulation (24 of 24), mutants, DRC with density and LVS passed in both.

The project checks on the ECO'd chip: scan shift through chains of 1,221,
1,222, 1,222 and 1,222 flops; the scan-fault copies all caught; power ratios
locked 43.6% and idle 9.0% (8.634 and 1.788 of 19.806 mW); utilization
53.4% (the base's placed cells with the ECO's 929 um2); 44,071 routed nets
with no wire off Metal1 to Metal5; 97.5% of flops clock-gated; 262 signals
known after reset; the clock stop (960 edges in the stop window with the root
enable held at 1, none without); the control-gate proof; 214 shift-exception
pins proven.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (release 1.2)
     - R39 (release 1.2.1)
   * - Setup, func slow, at sign-off (ECO'd chip; base)
     - +0.049 ns; +0.054 ns
     - +0.048 ns; +0.054 ns
   * - Hold at sign-off (ECO'd chip; base)
     - +0.032 ns; +0.033 ns
     - +0.033 ns; +0.033 ns
   * - Setup, func typical and fast; shift slow, typical, fast (the flow's timing)
     - +3.06, +3.40; +2.92, +3.81, +3.79 ns
     - +3.06, +3.40; +2.92, +3.81, +3.79 ns
   * - Pins over a slew or capacitance limit (ECO'd chip; base)
     - 2; 1
     - 0; 0
   * - ECO cells added, removed, resized, moved; nets routed again
     - 86, 22, 1, 1; 292
     - 89, 22, 0, 0; 301
   * - Cell area (ECO'd chip; base)
     - 671,640; 670,764 um2
     - 671,695; 670,766 um2
   * - Power at full load, sign-off's workload (ECO'd chip)
     - 25.40 mW
     - 25.40 mW
   * - Locked and idle power ratios
     - 43.6%, 9.0%
     - 43.6%, 9.0%
   * - Utilization
     - 53.5%
     - 53.4%
   * - Port skew figure (worst over clocks, slow)
     - 0.434 ns
     - 0.431 ns

The port skew figure
--------------------

R38's record said that port skew rose from 0.097 ns in R36 to 0.434 ns. That
compared two different things. Sign-off's ``port_skew_ns`` is the worst
item over every mode and clock, and each clock has its own bar. In R36's and
R39's base the worst is ``clk_spi`` in func mode
(``u_core.u_spi.miso_shift[7]``, 0.447 and 0.445 ns, against a bar of 3 ns
for that clock). In R39's ECO'd chip it is ``clk_core`` in shift mode
(``u_core.u_afe_rx.afe_gain[1]``, 0.431 ns against 1.2 ns). ``clk_core`` in
func mode, R36's 0.097 ns, is 0.071 ns in R39's base and 0.081 ns in its
ECO'd chip, against 0.5 ns. Nothing rose; the README's targets table now
gives the func ``clk_core`` item and the worst item with their bars.

A second build of the base
--------------------------

The first step above is a second full build of R38's base from a clean
clone, with R38's flow. Every result file matches R38's byte for byte,
the synthesised netlist, the placed and clock-tree databases,
``5_route.odb``, ``5_4_eco.odb``, ``6_final.odb``, ``6_final.v``,
``6_final.def`` and the finished GDS ``6_final_fill.gds`` among them,
with three kinds of exception: ``5_1_grt.odb`` differs while its route guides and
the routed database after it do not; the SPEF files differ in their
``*DATE`` line only; and ``6_final.gds`` and ``6_final_seal.gds`` differ,
while the finished GDS made from them does not. Both builds ran on this
machine at eight threads, so the spread between machines (R37's record gives
a build elsewhere that parted from R36) is still not measured.

Misses and what was not checked
-------------------------------

- Open in sign-off: the routing top-layer item of both configurations, under
  ``tool:`` rows. The design is not signed off.
- Mutants that survive sign-off's bench check: on the patched RTL a constant
  bit in the slot loop's negation (equivalent, its proof does not finish), the
  root gate's enable stuck at 1 (caught by the project's clock-stop check on
  the patched RTL, not by sign-off's bench), the divider's ``active`` term
  (caught by the control-gate proof) and ``acc_wr_en`` without reset. No new
  bench test was written for them.
- The kit's extra DRC rules were not run. A trial with them on the ECO'd chip
  was started and stopped after two minutes, since in R24 two of their decks
had not ended after 4 h 20 min.
- The new flag's register is out of the chains, and a chip reset in mid-BIST
  can still break the BIST_EN rule for one access (review row 42).
- No build on another machine was made.
