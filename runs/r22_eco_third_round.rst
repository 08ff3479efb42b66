R22 and R23: a third hold ECO round
===================================

Both runs repeat the hold ECO alone (``rm 5_4_eco.odb; make final
NUM_CORES=8``) on R21's routed database, in the clone of R21. Their commits
differ from ac80f23 only in the ECO scripts (and the layout check of 1aad922,
which does not change the database).

Cause
-----

R21b left one hold miss at the fast corner, -0.026 ns from
``u_core.u_bcast.stage_elec[4]`` to ``u_core.u_bcast.bc_elec[18]``. The
second ECO round repairs hold on the first round's extraction, but times its
own delay cells' nets from estimates, which were 0.058 ns short of the
extraction on that path. A third round on the second round's extraction sees
those nets as they are routed.

R22: third round, smaller clock buffers, route skipped without edits
--------------------------------------------------------------------

R22 added the third round and two other changes: the first round's clock
buffers sized by the number of loads in their group (``sg13g2_buf_2`` for up
to three, ``sg13g2_buf_4`` for up to eight), to take clock power out of the
locked mode, and a round without edits kept its routing. The ECO's own timing
check, one mode and one corner a session, then read::

    ECO timing func slow: setup +0.218 ns (0 at 0 or below), hold -0.258 ns (3 at 0 or below), 0 routed nets without parasitics

on the three ``product_shift[1]`` flops of lanes 0, 2 and 3. The third round
had found one endpoint inside its margin (+0.028 ns at fast against 0.03 ns),
tried a repair, taken it back, and reported no new and no resized cell, so
its route was skipped. The net ``u_core.cfg_product_shift[1]`` had lost its
wire in that trial: in the second round's database it carries 0.152 pF of
wire, in the third round's none, and the register's clock-to-output fell from
0.650 ns to 0.370 ns at slow. The ECO timing check counts only routed nets
without parasitics, so it did not name the net; sign-off's LVS would have.
Every round now ends with the incremental route.

The load count was a poor measure of what the buffers drive: most groups of
one or two loads are nets of the tree's trunk, and a ``sg13g2_buf_2`` there
added up to 0.39 ns at slow (``eco_clock_buffer49328`` right behind the
``osc_clk`` pad). Slow-corner setup fell from +0.350 ns (R21b) to +0.218 ns.
The sizing was dropped; the clock buffers stay ``sg13g2_buf_8``.

R23: third round, as committed
------------------------------

Round 1 as in R21b. Round 2 added 39 delay cells. Round 3 read the
second round's extraction: fast-corner hold before it -0.026 ns, after it
+0.034 ns by its own estimate, with one delay cell on two nets, in 3.9
minutes. The run stopped during the extraction after round 3, when its
machine was replaced, so R23 has no extracted timing and no GDS. The next
full build from a clean checkout (R24) is the first to run this ECO to the
end; its figures stand in its own record.
