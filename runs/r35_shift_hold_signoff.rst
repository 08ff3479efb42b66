R35: shift-mode hold at spi_mosi from the flow, and a whole sign-off run
=======================================================================

Commit 9ab8dc4, cloned into an empty folder on the machine of R33 and R34,
``make handoff-views image-route NUM_CORES=8`` from 19:12 to 20:08 (56 min
with the hand-off views and the picture). The clone was then brought to
f8d860a, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the
picture, and ``make signoff NUM_CORES=8`` ran on the same built files from
20:22 to 20:50. ``make signoff-release`` followed from 20:50.

Cause and fix
-------------

In R34 the functional constraints began to time ``spi_mosi`` from the falling
edge of a mode 0 host. That leaves 50 ns of hold margin in func, so the flow's
hold repair stopped putting delay on the pad net, while the shift constraints
drive ``spi_mosi`` from the tester in phase with ``spi_sclk``. Four SPI flops
then missed hold in shift by up to 1.008 ns at slow. A hold cut at their D
pins fails sign-off's constrained check (``port_hold``), so the flow
constraints now add a min-only input delay on ``spi_mosi`` against the rising
edge of ``spi_sclk``. Sign-off reads the functional and shift constraints,
which are unchanged. The repair after the tree put three ``dlygate4sd3`` cells
on the pad net (``hold8671``, ``hold8656``, ``hold8672``) ahead of
``data_shift[0]``, ``header[0]`` and ``hold_wdata[0]``.

Flow
----

The repair after the tree added 1,294 hold buffers (R33: 1,292). The ECO
moved the chain heads in its first two rounds and buffered seven memory
pins::

    Port registers on clknet_1_0__leaf_u_core.u_slot_loop._2035_ (3): clock 3.315 to 4.260 ns against a mean of 4.373 ns, 4 cells
    Port registers on eco_port_clock_net39631 (3): clock 4.648 to 4.827 ns against a mean of 4.888 ns, 2 cells
    Buffers at memory pins: 7

    ECO timing func slow: setup +0.006 ns (0 at 0 or below), hold +0.072 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.469 ns (0 at 0 or below), hold +0.034 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.912 ns (0 at 0 or below), hold +0.072 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.782 ns (0 at 0 or below), hold +0.034 ns (0 at 0 or below), 0 routed nets without parasitics

The worst setup path runs from ``u_mbist.busy`` through the detector's step
decode into ``pass_time[2]`` (+0.006 ns at slow). R34 had +0.265 ns on the
same flow settings, so the margin moves by a quarter of a nanosecond between
runs of equal constraints.

Sign-off
--------

``make signoff`` (28 min)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       25 of 25 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    OPEN  routing      5 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Only the top-layer ``tool:`` row is open. Port skew is 0.041 ns in func and
0.785 ns in shift at slow. Of the project checks, all passed except the power
ratios::

    P_full             20.019 mW
    P_locked            9.052 mW
    idle ratio            9.1 %, bar 15 %
    locked ratio         45.2 %, bar 45 %
    POWER RATIOS FAIL: locked 45.2% over 45% of full-load standard-cell power (115 s)

Scan shift (1,222, 1,221, 1,222 and 1,222 flops a chain), scan faults,
clock tree, utilization (53.4%), routing layers, gated share (97.5%), the
four-state reset check, the clock stop, the shift exceptions and the hand-off
reports passed.

Clock tree by branch
--------------------

Slow corner on the final extraction, no derates (``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Median (ns)
     - Middle 98% (ns)
     - Hold cells
     - ECO cells
   * - always-on branch
     - 47
     - 3.766
     - 0.385
     - 9
     - 8
   * - always-on branch, group gate
     - 610
     - 3.769
     - 0.515
     - 142
     - 18
   * - root gate only
     - 58
     - 3.817
     - 0.276
     - 0
     - 5
   * - root gate only, group gate
     - 1,032
     - 4.292
     - 1.215
     - 162
     - 20
   * - hypothesis gate
     - 996
     - 4.971
     - 0.429
     - 62
     - 12
   * - hypothesis gate, group gate
     - 972
     - 4.943
     - 0.730
     - 71
     - 5
   * - host gate
     - 4
     - 4.118
     - 0.004
     - 3
     - 0
   * - host gate, group gate
     - 904
     - 5.188
     - 0.898
     - 637
     - 0
   * - other clocks and ports
     - 0
     - none
     - none
     - 393
     - 40

Routing layers
--------------

signoff 1.6d still lists the 40 port pins on the bond pads under the
top-layer item, on this database as on R24's, so the ``tool:`` row stays.
``make route-layers`` found no signal wire off Metal1 to Metal5 (44,008 routed
nets, 606,519 segments).

Release run
-----------

``make signoff-release NUM_CORES=6`` on the same files (27 min) gave::

    FAIL  routing      5 of 6 items passed, 453 s
    SIGNOFF FAIL srx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

With the release bars an open row counts as a failure, so the top-layer
``tool:`` row alone fails it. Every other check passed as in ``make signoff``.
