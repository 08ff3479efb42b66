R42: the slot loop limit on the shared adder, and the report push on a tree leaf
===============================================================================

R42 started from R41's base database (release 1.1's layout, built at 0ce4955)
and tried two more forms of the slot loop's advance limit (design review,
row 50) in the functional ECO, then built the ECO again without the limit and
with the ECO script's new clock hookup for row 52. No ``make signoff`` was run.

Slot loop limit on the shared adder
-----------------------------------

R41's forms built their own subtractions from the register file's settings,
whose clock arrives about 2.1 ns after the slot loop's. R42 forms the excess
``P - RING_OFFSET - 128 x (TIP_FRAMES + RING_FRAMES + 2)`` on the loop's
shared adder instead, in three more loop steps after the clamp to 127: the
period is loaded, the offset and the frame term are taken off, and a limit
step holds a positive correction to the excess, or to 0 when the excess is
negative. ``TIP_START`` is then written 29 cycles after the select at the
largest gains (KI = KP = 255), against 26 before, within the interface's 30.
Sign-off's bench (17 of 17), coverage and mutant checks (28 of 30 and 18 of
20, the same four survivors) pass on the RTL with the patch, and a copy with
bit 12 of the excess held at 0 fails the ``windows`` part at 4,146 samples
above the least period (``TIP_START`` 0x1200 against 0x11B3).

.. list-table::
   :header-rows: 1

   * - Form
     - Cells added by the ECO
     - Worst setup, slow, before the repair round
     - After repair
   * - settings into the adder's second operand (the frame term through a six-bit add)
     - 781
     - -3.512 ns (``loop_acc[17]``, from ``cfg_ring_frames[2]``)
     - the round stopped on RSZ-0074 (guides of ``cfg_ring_frames[2]`` reach 1 of its 8 pins) after 10 moves at -2.662 ns; a separate session with the same repair without new buffers reached -1.447 ns
   * - settings first loaded into the free gain register (the staged patch)
     - 812
     - -4.225 ns (``loop_acc``, from ``cfg_burst_period[0]``)
     - -2.177 ns, a round 4 without new buffers (42 cells sized up, 41 pin swaps; the new nets estimated)

The adder's second operand changes in both forms, so the ECO's netlist
comparison finds none of the release's adder cells and builds the adder again
from small cells placed at their neighbours' mean. The release's own wrap
steps add and take off ``BURST_PERIOD`` through that adder, and in the
second form they give the worst path: ``cfg_burst_period[0]`` (a drive-1
register with seven loads, 1.25 ns from clock to output) through 24 cells to
``loop_acc``. Repair by sizing closed about half of the miss. The patches
stay in ``eco/staged/`` in the second form, and the fault stays open: it needs
a layout run in which synthesis and placement build the adder.

Report push on a leaf of its tree
---------------------------------

R41's ECO moved the report push from its gated clock to the ungated clk_mem,
and the ECO script joined its clock pin to the net that carries that clock's
name, which in the routed database is the root of the tree, next to the pad.
``flow/eco_diff.py`` now treats a register that changes clock source like a
new register: ``flow/eco_apply.tcl`` joins it to the leaf net of the nearest
other release register on the same source (here ``hold_active``, on the
detector's leaf of clk_mem). The ECO with R41's patches was built again with
this change (``make eco-flow`` at 8 threads, 126 cells added, 58 swept, one
register stitched, 14 minutes for the netlist edits and their routing).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typ / fast
     - Hold, slow / typ / fast
   * - func
     - +0.007 / +3.064 / +3.401 ns
     - +0.049 / +0.035 / +0.030 ns
   * - shift
     - +2.910 / +3.808 / +3.789 ns
     - +0.049 / +0.035 / +0.030 ns

These are the ECO's own timing sessions on its extraction (one mode and
corner a session). ``make reset-arcs`` passes on the final database: in func
mode +0.177 ns setup at slow (101 endpoints; +3.535 typ, +5.285 fast) and
hold of +3.831, +2.279 and +1.390 ns (84 endpoints); in shift mode every
clear and preset pin is constant. R41's ECO failed it at -2.422 ns.

``make signoff`` at 78697ac
---------------------------

Every project check passed on this ECO (scan-shift, scan-faults,
power-ratios, clock-tree, utilization, route-layers, gated-share, xcheck,
clock-stop, control-gate-proof, shift-exceptions, reset-arcs). The base
configuration gave the release's verdict::

    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The ECO configuration failed four checks, besides the routing ``tool:`` row:

- ``equiv``: 12 of 4,894 registers' next states differ from the ECO's
  synthesised netlist, and ``rtl`` finds the same 12 unlike the RTL:
  ``count[0..3]`` and ``occupied[0..7]`` of the report FIFO, which the report
  path patch empties by a synchronous flush on DP_RESET. Their data pins and
  their own clock gate match the ECO netlist. The FIFO runs on the host clock,
  and the patch adds the flush to the host gate's enable
  (``report_busy = push | pop | flush``). The ECO's netlist comparison
  (``flow/eco_diff.py``) judged that enable unchanged: it keeps a pin whose
  net simulates to the same values in both netlists, and the host gate's
  enable is 1 in 4,092 of its 4,096 simulated bits in both, with the four
  zeros alike. The layout therefore kept the release's ``push | pop``, and on
  a flush without a push, a pop or other host traffic the host clock stays
  stopped and the FIFO keeps its count and occupancy. Two tries after the
  sign-off run were stopped at the netlist comparison: a rule that rewires
  every clock gate enable whose structure differs rewired 59 gates (595 cells
  added) and stopped the repair round on RSZ-0074 at -1.167 ns; a rule that
  keeps no pin whose value is constant rewired the detector's control gate
  (whose enable the report path patch does shrink, so the layout also keeps
  the release's wider control gate enable, which costs power only), but the
  host gate's nearly constant enable still passed. Keeping a pin needs a
  proof that its two cones are equal, not equal simulated values; that is not
  written.
- ``frozen``: the exception list still named the clock buffer that R41's ECO
  had added for the report push (``eco_u_core.u_clk_rst._23_``), which R42 no
  longer adds. The name is removed from the list, and ``frozen`` then passes
  7 of 7, run alone on the same database.
- ``clocks``: the clock slew at the typical corner reaches 221.88 ps against
  150 ps on 7 pins, the worst at the BIST enable register, which the ECO adds
  as a new register on the leaf net of ``result[1]``. R39's ECO added the
  same register and passed this check; the cause was not found in this run.

The run was stopped after ``rtl`` (fails, as above) and ``mutants`` (28 of
30 and 18 of 20) had ended and while ``drc`` still ran. Not run:
``make signoff-release``, and the ``--record`` run that would bring
``runs/signoff.csv`` to this ECO. The routing check of the base
configuration, run alone on the base database, lists the same 40 port nets on
TopMetal2 as before (``signoff/pending``).
