R34: the chain-head ECO step, SPI mode 0 timing and the memory pins
=================================================================

Commit d3bcc3b, cloned into an empty folder, ``make handoff-views
image-route NUM_CORES=8`` from 15:31 to about 16:30. The clone was then
brought twice to later commits that change only the ECO's inputs, and the
ECO and the finished GDS were rebuilt from the same routed database: b40ef5d
(shift constraints) from 16:42, and d6174e7 (buffers at the memory pins) from
17:09 to 17:44. No ``make signoff`` was run at one commit in this session,
and ``make signoff-release`` was not run.

Flow
----

The tree step and the repair after it were as in R33 (clk_core registers from
3.461 to 6.262 ns on placement parasitics, 1,291 hold buffers). The repair
after global routing added 92 more, since it now sees recovery and removal.
The ECO's first round moved the three chain heads from 3.310 to 4.349 ns
against a mean of 4.432 ns with four cells on their clock net, the second
round read them at 4.718 ns against 4.877 ns and added one ``sg13g2_buf_2``.
At d6174e7 the first round also buffered six profile memory pins::

    Memory output u_core.u_detector.u_profile.u_macro/A_DOUT[12]: 83 fF against 64 fF, buffered
    Memory input u_core.u_detector.u_profile.u_macro/A_ADDR[4]: slew 0.582 ns against 0.595 ns, buffered

The ECO's timing check on the finished database::

    ECO timing func slow: setup +0.265 ns (0 at 0 or below), hold +0.073 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.527 ns (0 at 0 or below), hold +0.033 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.869 ns (0 at 0 or below), hold +0.073 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.777 ns (0 at 0 or below), hold +0.033 ns (0 at 0 or below), 0 routed nets without parasitics

Sign-off
--------

The whole sign-off run on the database of d3bcc3b (before the memory-pin
step, 21 min with ``-j 6``) gave SIGNOFF FAIL with 26 checks passed, DRC and
LVS clean, port skew met in both modes at every corner, and three misses:

- slack: shift-mode hold from ``spi_mosi`` into four SPI D pins, -1.008 ns
  at slow (runs/r34_spi_mode0.rst gives the cause);
- electrical: the profile memory's ``A_DOUT[12]`` at 83 fF against 64 fF and
  ``A_ADDR[4]`` at 0.597 ns against 0.5952 ns;
- record: the figures against R31's ``runs/signoff.csv``.

On the database of d6174e7, sign-off's slack, electrical and clocks checks all
passed (36 of 36, 19 of 19 and 25 of 25; setup +0.265 ns, hold +0.033 ns).
Written with ``--record`` from that database, the constrained check then
failed, because the hold cut at the SPI D pins leaves ``spi_mosi`` timed for
setup alone in shift::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): spi_mosi

That cut was taken out again (8abc7a3), so the four shift-mode hold misses
stand as pending rows. The rest of sign-off, the project checks and the power
ratios were not run on the database of d6174e7, and ``runs/signoff.csv`` and
the layout picture were not updated from it.
