R29: clock buffers sized to their loads (probe)
===============================================

Why
---

Of R24's 23.30 mW of standard-cell power at full load, the clock trees drew
about 8 mW, and 1,529 of their 1,570 buffers were ``sg13g2_buf_8``, the
builder's choice also for leaf nets of a few loads. A ``buf_8`` takes about
0.039 pJ of internal energy an edge at the typical corner, against 0.019 for
a ``buf_4`` and 0.010 for a ``buf_2`` (the kit's Liberty), so at 115.2 MHz a
free-running ``buf_8`` draws some 9 uW before it drives anything. In the
locked window the ungated ``clk_core`` tree and the root gate's tree alone
held 124 ``buf_8`` that drew 2.3 mW (``scripts/power_breakdown.py`` on R24,
per instance).

What ran
--------

``flow/clock_size.tcl``, sourced in the tree step's post-tree hook ahead of
the clock balance, walks every clock tree from the clock pads through
buffers, inverters, delay cells, clock gates and the ``clk_half`` mux. It
sets each tree buffer (not the builder's dummy loads) to ``buf_2`` and then
grows one size at a time each buffer whose output net has a slew over 0.13 ns
at the slow corner on placement parasitics, until no buffer grows; the
balance's own swap of early buffers to ``buf_4`` is then left out. The bar
stays under the 0.17 ns at which the hold ECO splits a clock net on the
extraction. The flow is otherwise R28's: the probe copied R28's build up to
the placed database (commit d7b7310) and ran ``make cts``, ``make grt`` and
``make final`` on six threads (five for global route) from 20:37 to 23:30,
beside R28. A first attempt of the tree step at 20:29 stopped in the sizing
step on a dummy load, a buffer without an output net, which the step now
leaves alone. The step is the flow's
default from the commit of this record on (``SRX_CLOCK_SIZING``, 1 by
default; 0 gives R28's tree).

Results
-------

The step took the 1,549 tree buffers of the placed database, all
``buf_8``, to 1,011 ``buf_2``, 479 ``buf_4`` and 59 ``buf_8`` in six rounds.
The median arrival of the clk_core registers moved from 4.32 to 4.90 ns
after the tree, the balance added 130 cells against 122, and the registers
of clk_core then spanned 4.14 to 5.59 ns against 3.68 to 5.08 ns. After the
tree's repair the flow's hold view was -0.011 ns (R28: +0.06) with 812 hold
buffers (783), and the flow's setup view +0.06 ns as in R28. At global route
setup met its margin in both runs; the flow's hold figure there, -0.344 ns
on ``u_afe_rx.afe_run``, is the two-corner artefact of ``clk_half`` that
``signoff help closing`` describes: with the fast corner alone that path has
+1.708 ns.

The hold ECO ran its three rounds as in R28: the first split the same 20
clock nets with 47 buffers and added 98 more cells and 44 antenna diodes, the second 15 delay
cells, the third 3 delay cells and resized 3 heavy-net buffers. Its timing
check on the extraction after the third round read::

    ECO timing func slow: setup +0.312 ns (0 at 0 or below), hold +0.121 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func typ: setup +2.789 ns (0 at 0 or below), hold +0.074 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.197 ns (0 at 0 or below), hold +0.035 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.915 ns (0 at 0 or below), hold +0.121 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift typ: setup +3.800 ns (0 at 0 or below), hold +0.074 ns (0 at 0 or below), 0 routed nets without parasitics

The power-ratio check (``scripts/power_ratios.py``) on the routed netlist
with the flow's extraction, and on the databases after the tree with
parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Database
     - Full load
     - Locked
     - Idle
     - Locked share
   * - R28 after the tree
     - 20.71 mW
     - 9.28 mW
     - 1.84 mW (8.9%)
     - 44.8%
   * - R29 after the tree
     - 18.24 mW
     - 8.14 mW
     - 1.72 mW (9.4%)
     - 44.6%
   * - R28 routed
     - 23.30 mW
     - 11.13 mW
     - 2.88 mW (12.3%)
     - 47.8%
   * - R29 routed
     - 20.73 mW
     - 9.93 mW
     - 2.73 mW (13.2%)
     - 47.9%

Clock buffer area fell from 39,781 to 21,143 um2 in the flow's final report.

``signoff run --only clocks,electrical,slack -j 4`` on the probe's routed
database (23:51 to 23:56) passed every clock item (clock slew 98.9 ps at
typical against 150 ps, R28: 93.8 ps; port skew 0.72 ns at most), gave setup
+0.312 ns at slow and hold +0.035 ns at fast in both modes, and found no pin
over its capacitance or slew limit. Its only failures were the hold and
electrical rows of ``signoff/pending`` of the probe's commit, under which
nothing failed any more ("remove the row"), as in R28.

What it shows
-------------

Sizing the tree buffers to their loads takes 11% off full-load power and as
much off locked, and leaves the locked share where it was, because the lane
trees shrink with the rest. The share depends on the part of the power that
does not scale with the lanes: in R24's breakdown 7.08 mW, against 4.06 mW for
each running lane, and 45% needs that part at 5.90 mW or less. The same
breakdown after the tree gives 1.66 mW for the ungated and root trees that
routed draw 3.14 mW, so most of the gap between the share after the tree
(44.8%) and the routed one (47.8%) is in those trees' extracted wire and the
ECO's clock buffers on them.

The probe ran no full sign-off: DRC, LVS, the bench on the netlist and the
rest were not run on it.
