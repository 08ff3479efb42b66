R38: release 1.1 rebuilt with a repeatable flow, and the functional ECO of release 1.2
====================================================================================

Commit af80bb9 was cloned into an empty folder on the machine of R36 and R37,
and ``make signoff NUM_CORES=8`` built release 1.1 from 01:34 to about 02:55
(the flow with the hold ECO, the GDS with seal ring and fill). The ECO part of
the same target then ran on that base at three later commits, 9496f94,
f24dde4 and 5c73016, which change only the ECO's own scripts and
configuration, so the base stages stayed up to date by their input hashes. A
first ECO attempt at e946ef1 was stopped in its routing when a trial on R36's
database showed the miss that 9496f94 mends. The record check's
figures were then written with ``--record`` and committed, and ``make
signoff`` and ``make signoff-release`` ran again at that commit on the same
built files. That pair is release 1.2.

The base
--------

R37 showed that the clock sizing of the old flow depended on memory
addresses, so no build of the old scripts repeats R36. R38's base is the
first build with the repeatable clock sizing. Its figures replace R36's under
``srx_chip`` in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
     - R38 base
   * - Hold buffers after the tree
     - 1,065
     - 1,054 (also in a one-thread run of the stage from R36's placement with the fixed order)
   * - Setup, func slow, at sign-off
     - +0.016 ns
     - +0.054 ns
   * - Hold at sign-off
     - +0.035 ns
     - +0.033 ns
   * - Cell area
     - 671,573 um2
     - 670,764 um2
   * - Timed and excepted endpoints
     - 22,233 and 613
     - 22,229 and 605
   * - Power at full load (sign-off's workload)
     - 25.32 mW
     - 25.27 mW

One pin misses its capacitance limit in the base: the output of
``u_core.g_tile[2].u_slice.score[21]`` drives 304.8 fF against 300 fF at the
slow corner. It stands in ``signoff/pending`` with its figure. The base flow
is frozen with release 1.1, and the ECO mends that net.

The ECO
-------

The patches synthesise to 35 cells and two flops more than release 1.1, with
the NCO modules restructured by ABC for names alone. ``flow/eco_diff.py``
found 492 anchor pins whose cones differ in structure but not in function on
its random vectors (the NCOs' among them), and 75 pins that changed: the
functional and BIST enables of every memory port, the D, clock and reset pins
of the two new registers, three pins of the BIST sequencer, and the 48 shift
resets of the SPI target. It built 55 gates and 57 nets from the new netlist.

.. code-block:: text

   Scan chains before the ECO: 1221 1222 1221 1222 flops.
   Scan: u_core.u_mbist.bist_en$_DFFE_PN0P_ stitched into chain 2 between u_core.u_mbist.drain_count\[1\]$_DFFE_PN0P_ and u_core.u_mbist.running$_DFFE_PN0P_.
   Scan chains after the ECO: 1221 1222 1222 1222 flops.
   ECO sweep: 22 dead cells removed.
   Driver u_core.g_tile\[2\].u_slice.score\[21\]$_DFFE_PN0P_ of u_core.slice_score\[69\]: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Fanout buffers on new nets: 6
   Functional ECO: 64 cells added, 22 swept, 1 registers stitched, 2 antenna rounds, 16.7 min.

``u_core.u_spi.transfer_armed`` stays out of the chains, as the plan says
(section "Test"). Electrical misses that sign-off found in trials led to three changes of
``flow/eco_apply.tcl``:

- a trial on R36's database: the new gate of the SPI shift resets drove all 46 reset pins and
  the new BIST_EN register all twelve memory pins. spi_cs_n now clocks the
  transfer flag, so the timer takes the shift-reset net for part of a clock
  network, and ``repair_design`` leaves such nets alone. The fanout step now
  buffers every new net of more than eight loads.
- 9496f94 on R38: ``repair_design`` on placement estimates, run over the whole chip,
  had put a sg13g2_buf_1 on an 800 um detour of a base net that the base's
  hold ECO had sized on the extraction, and the extraction found 411 fF. The
  repair now holds every net but the ECO's own and those already over a limit
  on the start database's extraction.
- f24dde4 on R38: the shift-reset gate still saw 343 fF through six group buffers,
  and the base's 305 fF pin was not over its limit on estimates. A
  sg13g2_buf_8 trunk now feeds the group buffers, and the driver of a net over
  its limit on the start extraction takes the next size.

Sign-off
--------

SIGNOFF

Before and after
----------------

TABLE

Misses and what was not checked
-------------------------------

MISSES
