R20: make signoff with clock slew and capacitance repaired in the hold ECO
==========================================================================

Commit 35f3d5a, ``make signoff NUM_CORES=8`` as one command in a clean clone,
started 06:33. The flow up to the routed database is the one of R17 and R19
(same inputs, same thread count). The commit also holds the new hand-off
target, the integration notes and the documents' rewrite. The first round of the hold ECO now repairs the two
electrical misses of R17 from sign-off's extraction of the routed database.

Cause
-----

The noise map stands across the middle of the core (784 um wide), and it
blocks Metal1 to Metal4. Clock leaf nets whose loads lie on both sides of it
are routed round its ends, up to four times their span: in R17,
``clknet_4_2_0_u_core.clk_dp_regs`` had 1,052 um of wire for loads 260 um
apart, and ``clknet_3_1_0_core_osc_clk_regs`` 1,594 um. R17's split judged the
loads by their distance from the driver, so loads near the driver stayed on
the long wire, and nets whose loads all sat together far from the driver were
left alone. ``rx_active`` takes the same detour to the west column (317 fF of
wire), and ``repair_design`` did not see it because it judges wire
capacitance from its own estimate.

Fix
---

- Clock nets with a load over 0.17 ns at any corner on the extraction (the
  slow corner decides) are split by load group (250 um): every group gets a
  ``sg13g2_buf_8`` at its centre, the driver's own group too, so that the long
  wire feeds buffer inputs only. A net with a single group gets one when the
  group lies more than 250 um from its driver. R20: 49 buffers on 22 nets.
- Data nets whose extracted capacitance passes 80% of the driver's limit at
  the slow corner (read from the Liberty file) get a ``sg13g2_buf_4`` beside
  the driver for the loads more than 100 um away. R20: 36 nets, the heaviest
  ``lane_rd_q[123]`` at 493 fF (limit 600 fF) and ``rx_active`` at 323 fF.
- The second round repaired hold on the first round's extraction with 52 delay
  cells (hold before it: -0.377 ns at slow in the three-corner session).

The fix was tried first on R17's routed database, where it left four nets at
up to 317 ps: each had all its loads in one group far from the driver, which
the first version skipped. The single-group case was added before R20.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 / R19
     - R20
   * - setup WNS, func slow, typical, fast (ns)
     - +0.477, +2.720, +3.144
     - +0.561, +2.729, +3.158
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.175, +0.086, +0.029
     - +0.152, +0.083, +0.026
   * - clock slew at typical (limit 150 ps)
     - 213 ps, 3 pins over
     - 75.8 ps, none over
   * - worst capacitance at slow (limit 300 fF)
     - 322.8 fF, 1 pin over
     - none over
   * - port skew clk_core, func and shift (limits 0.5, 1.2 ns)
     - 0.18, 0.70 ns
     - 0.32, 0.84 ns
   * - locked power ratio (limit 45%)
     - 47.1%
     - 47.5%
   * - placed cells
     - 43,833
     - 43,943
   * - idle power ratio (limit 15%)
     - 11.9%
     - 12.2%

Sign-off
--------

The whole sign-off run gave::

    PASS  electrical   19 of 19 items passed, 171 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       25 of 25 items passed, 431 s
    OPEN  routing      5 of 6 items passed, 441 s
    PASS  gatesim      24 of 24 items passed, 588 s
    PASS  lvs          26 of 26 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 9376 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN srx_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only open item is the routing top layer under its ``tool:`` row, tried
again here: the check still counts the 40 port pins on the bond pads. DRC ran
the whole deck (863 rules and density) with no marker outside the kit's pad
cells (769 markers of bond pad against I/O cell uncounted, as in R18 and R19),
and LVS compared 361,863 instances and 44,006 nets with no fault. IR drop is
0.13% (1.57 mV) on VDD. The routed chip has 43,943 cells (R19 43,833), 110 of
them from the new repairs, and the same wire length within 0.2%.

Of the project's checks, all passed but the power ratios: the scan shift
through the four chains and the four planted chain faults, the clock tree,
utilization (53.4%), the routing layers, the gated share (97.5%), the
four-state reset check, the shift-exception proof (273 pins) and the new
hand-off reports (48 files from this sign-off run and the power-ratio check).
The power ratios are idle 12.2% and locked 47.5% of 23.30 mW. The per-unit
table of this run is ``runs/power_breakdown.rst``: the 49 clock buffers of the
ECO draw 0.51 mW in locked tracking, about 0.4 points of the ratio, since each
is a ``sg13g2_buf_8`` that drives one to five loads. The whole command took
3 h 57 min and exited with status 2 for the power ratios.

Not checked here: the bench of a989eda and the scan enable change of ac80f23
came after this commit (R21).

