R17: hold ECO in two rounds with long clock nets split
======================================================

R16's routed database (644ef75) taken through the hold ECO of 123732c: a
first round that buffers clock loads more than 400 um from their driver and
runs ``repair_design`` with 10% margins, then a second round of hold repair on
the first round's extraction. The first round ran with cd0359f, whose round
differs only in its input and report names. Sign-off's timing, clock,
electrical, routing, power and IR groups, LVS and the project's checks were
run on the result. DRC was not run.

The first version did both in one round (cd0359f). It added 32 clock buffers,
16 data buffers and 22 hold buffers, but the clock buffers' nets were only
estimated in that session, and after routing hold failed::

    ECO timing func fast: setup +3.141 ns (0 at 0 or below), hold -0.107 ns (9 at 0 or below)

A second round on the extraction of the first repaired it with 47 delay cells.
A second round that split clock nets again added 30 more buffers in front of
the first ones, which stood far from their drivers in turn, so only the first
round splits.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - setup WNS, func slow, typical, fast (ns)
     - +0.450, +2.692, +3.117
     - +0.477, +2.720, +3.144
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.172, +0.089, +0.014
     - +0.175, +0.086, +0.029
   * - clock slew at typical (limit 150 ps)
     - 414 ps, 34 pins
     - 213 ps, 3 pins
   * - worst capacitance (limit 300 fF)
     - 322.8 fF, 1 pin
     - 322.8 fF, 1 pin
   * - port skew, func and shift, slow corner (limits 0.5 and 1.2 ns)
     - 0.196 and 0.632 ns
     - 0.175 and 0.701 ns
   * - power ratios, idle and locked
     - 11.1% and 46.5%
     - 11.9% and 47.1%
   * - standard cells
     - 43,736
     - 43,833

LVS is clean on R17's GDS, and IR drop is 0.13%. The clock buffers that the
first round added cost 0.8 points of the locked ratio, because they run in
every mode. Both remaining misses are listed in signoff/pending. The clock net behind the
three slow pins, ``clknet_3_1_0_core_osc_clk_regs``, still has 1,594 um of
wire, because the new buffer for its far loads was placed at their centroid
and the driver's wire runs all the way to it. The flop output ``rx_active``
was not repaired at all. Its Liberty limit is 300 fF too, so ``repair_design``
with a 10% margin should have buffered it. It probably judges the wire from
its own estimate rather than from the extraction, which was not checked.
