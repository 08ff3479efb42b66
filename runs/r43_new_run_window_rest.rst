R43: release 1.2.2, a new run of the patched sources
====================================================

R41 and R42 showed that the slot loop's advance limit (design review, row 50)
does not fit the functional ECO, because the ECO builds the loop adder again
from unsized cells. Two more faults of the same kind then came up (rows 53
and 54): after a receiver reset or a RUN restart the restarted timer could
open the next tip window a few samples after the last ring sample of the
burst before. R43 therefore builds the chip again from the sources with
every patch applied, and the functional ECO leaves the build.

Window rest and invalid flag
----------------------------

Patch 73 holds a tip window back until 256 samples have passed after the
last ring sample of the burst before, which is the gap at the least period.
A timer match before that is skipped, and the next window opens at the next
match. The detector has then finished the burst before when the next tip
window ends, and the slot loop holds that burst's winner and peak for the
whole window. The invalid flag is kept from the last ring sample, so the
report and the noise update no longer read the flag of a window that opened
after it. An assertion in the slot loop checks that no winner or peak strobe
comes while a tip window is open.

The bench part (patch 82) adds four restart cases to ``windows``. On the
release 1.2.1 RTL they give 19 failures: the wrong burst count at the skipped
match, INVALID missing in two reports, a later report won by the hypothesis
that the invalid burst's update favoured, and ``LOOP_STATE`` and
``TIP_START`` off after the restart (for example ``LOOP_STATE`` 0xffe39dd6
against 0x00070e2a). On the patched RTL all twelve runs pass, and sign-off's
bench (17 of 17), coverage and mutant checks pass (28 of 30 and 18 of 20,
the same four survivors as before).

Flow changes
------------

The flow, ``design.json`` and ``signoff/srx_chip.toml`` now read the patched
copy in ``build/eco/src``. The first placement stopped on the SPI transfer
flag of patch 10:

::

    [ERROR FLW-0971] Scan flop u_core.u_spi.transfer_armed$_DFF_NN0_ has a clock with no known root.

Its clock is ``spi_cs_n``, which the ECO of release 1.2 kept out of the
chains by hand. ``flow/scan.tcl`` now puts the flop back on its plain master
after the scan swap, found as the one flop whose clock traces to the
``spi_cs_n`` pad, and fails if it finds none or more than one. The chains
came out at 1,224, 1,224, 1,225 and 1,224 flops with three lockup latches.

First sign-off pass and the hold ECO's new steps
------------------------------------------------

The first ``make signoff`` on R43 passed 11 of the 12 project checks and
failed ``make reset-arcs`` and sign-off's ``clocks``:

::

    func slow: setup worst slack: -0.235 ns
      -0.235 u_core.u_clk_rst.dp_release$_DFF_PN0_ u_core.u_regfile._1908_/GATE
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2879 ns (at most 1.2),
      u_core.u_report_fifo.entries[6][16]$_DFFE_PP_/CLK at 6.408, mean 5.12

The reset path ran from DP_RESET through six ``sg13g2_buf_1`` of the
datapath reset tree (0.4 to 0.8 ns each), the clear of ``err_frame`` and its
0.23 pF output to the clock gate of the ERRORS counters, which keep their
values through DP_RESET. The flow times no clear arc, so repair_design had
left that tree at the smallest size. The late port register is the last flop
of chain 1, a report FIFO entry behind the host gate and the FIFO's own gate,
with five buffer levels under the latter.

The hold ECO's first round now sizes every ``sg13g2_buf_1`` and
``sg13g2_buf_2`` of the two soft-reset trees to ``sg13g2_buf_4`` (146
buffers), and the ``sg13g2_buf_2`` on the clock path of a chain tail more
than 1.0 ns after the mean to ``sg13g2_buf_4`` (4 buffers). The second pass
gave ``make reset-arcs`` +0.959 ns (slow, func; hold +1.031 ns at fast), but
the port skew only fell to 1.218 ns (6.366 against a mean of 5.148). It
stays in ``signoff/pending``. A chain tail on a shallower branch, chosen when
the chains are stitched, needs a new placement and was not tried.

CI's ``check-place`` then failed on the transfer flag as a plain flop, which
its scan check did not allow. The check now allows exactly one plain flop
clocked by ``spi_cs_n``, and fails on release 1.1's placed database, which
has none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R39 (release 1.2.1, base and ECO)
     - R43, first pass
     - R43, second pass
   * - cells after synthesis
     - 34,433 (ECO's netlist)
     - 34,751
     - 34,751
   * - standard cells after the hold ECO
     - 44,547
     - 45,008
     - 45,014
   * - placed utilization
     - 53.4%
     - 53.5%
     - 53.5%
   * - setup WNS, func, slow (the hold ECO's timing)
     - +0.048 ns
     - +0.174 ns
     - +0.194 ns
   * - setup WNS, func typ and fast; shift slow, typ, fast
     - +3.06, +3.40; +2.92, +3.81, +3.79 ns
     - +2.333, +2.948; +2.738, +3.740, +3.743 ns
     - +2.268, +2.899; +2.632, +3.740, +3.743 ns
   * - hold WNS, slow, typ, fast
     - +0.062, +0.050, +0.033 ns
     - +0.085, +0.066, +0.033 ns
     - +0.069, +0.044, +0.026 ns
   * - ``make reset-arcs``, setup at slow (func)
     - -1.033 ns (release 1.1's database)
     - -0.235 ns
     - +0.959 ns
   * - port skew, shift, slow, clk_core (sign-off, at most 1.2 ns)
     - 0.431 ns
     - 1.288 ns
     - 1.218 ns
   * - detailed route and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow time, 8 threads
     - about 80 minutes
     - 60 minutes to the filled GDS
     - 39 minutes from the hold ECO on

The second ``make signoff`` passed all 12 project checks and gave

::

    SIGNOFF FAIL srx_chip (not signed off): 27 passed; failed: clocks, record; open: routing; not applicable: frozen, rebuilt, levels, faults

DRC with the kit's extra rules and density passed (0, in 8,009 s), as did
LVS, IR drop (0.12%, 1.45 mV), power, gatesim (24 of 24), equivalence,
coverage (99.9% of lines, 99.7% of branches) and mutants. ``clocks`` failed on
the shift port skew above, and ``record`` on two figures of
``runs/signoff.csv``, which holds R39's: 28 exceptions against 26 and 705
excepted endpoints against 605, from patch 30's constraints for the transfer
flag. Both are pending rows. ``signoff run --record`` and ``make
signoff-release`` were not run.
