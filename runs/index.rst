Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
     - Record
   * - R01
     - 41744dc
     - synthesis, NUM_HYP 5
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 0.64
     - 47,372
     - first synthesis
   * - R02
     - 41744dc
     - synthesis, NUM_HYP 4
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 0.57
     - 41,164
     - first synthesis
   * - R03
     - 3929341
     - detailed placement, scan flops, NUM_HYP 4
     - +0.216
     - 0
     - -0.276 (before the tree)
     - 0
     - not run
     - 0.605
     - 39,635
     - placement
   * - R04
     - 389557f
     - GDS without seal ring and fill; whole sign-off run
     - -0.227 (scan input)
     - -0.294
     - -0.245 (AFE outputs, fast)
     - 0
     - 0 router violations; deck not finished
     - 0.709
     - 44,319
     - first route
   * - R05a
     - 594e737
     - global route, stopped
     - -5.09 (after the tree)
     - not timed
     - -2.71 (after the tree)
     - 0
     - not run
     - not measured
     - not counted
     - spread placement
   * - R05b
     - 4ee7621
     - global route, stopped
     - -2.25 (after the tree)
     - not timed
     - 0.00 (after the tree)
     - 0
     - not run
     - not measured
     - not counted
     - spread placement
   * - R06
     - c31add5
     - GDS with seal ring and fill; whole sign-off run
     - -0.037 (func, slow)
     - -0.037
     - -0.066 (func, fast)
     - 0
     - 4 density, 769 Pad.fR; two decks unfinished
     - 0.676
     - 44,197
     - first full pass
   * - R07
     - 7f3bf47
     - GDS; sign-off without the function group, lvs and drc
     - -0.263 (func, slow; a scan input)
     - -0.263
     - +0.008 (func, fast)
     - 0
     - 0 router violations; deck not run
     - 0.691
     - 44,776
     - NCO step copy
   * - R08
     - 516a7aa
     - make signoff in one command; GDS, whole sign-off run
     - -0.263 (func, slow; a scan input)
     - -0.263
     - +0.008 (func, fast)
     - 0
     - 4 density of 863 rules; 769 Pad.fR in the pad cells, not counted
     - 0.691
     - 44,776
     - make signoff
   * - R09
     - b87cc3f
     - global route, failed
     - -0.11 (after the tree)
     - not timed
     - +0.05 (after the tree)
     - 727
     - not run
     - 0.656 (after the tree)
     - not counted
     - enables lost in legalization
   * - R10
     - 4dc585d
     - make signoff; GDS, whole sign-off run
     - +0.209 (func, slow)
     - 0
     - -0.111 (func, fast; 149 endpoints)
     - 0
     - 0 in density, front, back, wells, extra 1, 2, 3, 5; extra 0 and 4 unfinished
     - 0.678
     - 44,050
     - clock balance
   * - R11
     - e1487d3
     - clock tree, stopped in global route
     - +0.10 (after the tree)
     - not timed
     - -0.79 (after the tree)
     - not run
     - not run
     - 0.658 (after the tree)
     - not counted
     - hold margin
   * - R12
     - 228d6bc
     - make signoff; GDS, sign-off without DRC and LVS at the time of the record
     - -0.099 (func, slow; a clock-gate enable)
     - -0.099
     - -0.096 (func, fast; 126 endpoints)
     - 0
     - not finished
     - 0.678
     - 44,069
     - balance fixes
   * - R13
     - 9f7a314
     - GDS with seal ring and fill; timing, clock, electrical and sdc checks
     - +0.050 (func, slow)
     - 0
     - -0.027 (func, fast; 16 endpoints)
     - 0
     - not run
     - 0.680
     - 44,128
     - leaf buffers
   * - R14
     - 9d499be
     - global route; candidates at global placement (three rows with two memories swapped, corners at two densities)
     - +0.489 (placed, ideal clocks)
     - 0
     - not timed
     - 0
     - not run
     - 0.621 (placed)
     - 43,474 (after the tree)
     - corner floorplan
   * - R15
     - e09afc2
     - GDS; hold ECO and its timing check
     - -4.377 (func, slow; detector nets round the profile memory)
     - not summed
     - +0.036
     - 0
     - not run
     - not measured
     - not counted
     - power enables
   * - R16
     - 644ef75
     - GDS with seal ring and fill; whole sign-off run without DRC; project checks
     - +0.450 (func, slow)
     - 0
     - +0.014 (func, fast)
     - 0
     - not run (LVS clean)
     - 0.681
     - 43,736
     - profile corner
   * - R17
     - 123732c
     - GDS with seal ring and fill from R16's route; timing, clock, electrical, routing, power, IR and LVS groups; project checks
     - +0.477 (func, slow)
     - 0
     - +0.029 (func, fast)
     - 0
     - not run (LVS clean)
     - 0.683
     - 43,833
     - ECO clock nets
   * - R18
     - 0f16d36
     - make signoff, R13's design: GDS, whole sign-off run with DRC, project checks
     - +0.050 (func, slow)
     - 0
     - -0.027 (func, fast; 16 endpoints)
     - 0
     - 0 (clean, 863 rules); LVS clean
     - 0.680
     - 44,128
     - make signoff of R13
   * - R19
     - 7a8e0db
     - make signoff, R17's design: GDS, whole sign-off run with DRC, project checks
     - +0.477 (func, slow)
     - 0
     - +0.029 (func, fast)
     - 0
     - 0 (clean, 863 rules); LVS clean
     - 0.683
     - 43,833
     - make signoff on the corner floorplan
   * - R20
     - 35f3d5a
     - make signoff with the ECO's slew and capacitance repair, hand-off views and reports
     - +0.561 (func, slow)
     - 0
     - +0.026 (func, fast)
     - 0
     - 0 (clean, 863 rules); LVS clean
     - 0.684
     - 43,943
     - make signoff, slew and capacitance repaired
   * - R21
     - ac80f23
     - GDS; sign-off's timing, clock, electrical, gate-level and equivalence groups, project checks; no DRC or LVS
     - +0.361 (func, slow)
     - 0
     - +0.038 (func, fast)
     - 0
     - not run
     - not counted
     - not counted
     - inferred gates on scan_en
   * - R22
     - 2b9bfae with ECO scripts that were not committed
     - hold ECO alone on R21's routed database: third round, clock buffers sized by load count
     - +0.218 (func, slow)
     - 0
     - -0.258 (func, slow)
     - 0
     - not run
     - not counted
     - not counted
     - third ECO round
   * - R23
     - 1b08d4a
     - hold ECO alone on R21's routed database, cut off during the extraction after round 3
     - not timed
     - not timed
     - +0.034 (fast, round 3's own estimate)
     - 0
     - not run
     - not counted
     - not counted
     - third ECO round
   * - R24
     - 5b830fa
     - release: make signoff and signoff run --release from a clean clone
     - +0.352 (func, slow)
     - 0
     - -0.026 (func and shift, fast)
     - 0
     - 0 (591 rules and density, release run); LVS clean
     - 0.686
     - 43,996
     - release 1.0
   * - R25
     - 5b830fa with the third round of the next commit
     - hold ECO round 3 alone on R24's database after round 2
     - +0.352 (func, slow)
     - 0
     - +0.034 (func and shift, fast)
     - 0
     - not run
     - not counted
     - not counted
     - last ECO round of delay cells
   * - R26
     - 3b0d02c with a heavy-net step in round 3 that was not kept
     - hold ECO round 3 alone on R24's database after round 2
     - +0.341 (func, slow)
     - 0
     - -0.064 (func and shift, fast)
     - 0
     - not run
     - not counted
     - not counted
     - heavy buffer nets
   * - R27
     - 3b0d02c with the round 3 of the next commit
     - hold ECO round 3 alone on R24's database after round 2
     - +0.352 (func, slow)
     - 0
     - +0.034 (func and shift, fast)
     - 0
     - not run
     - not counted
     - not counted
     - heavy buffer nets
   * - R28
     - d7b7310 (sign-off at c40d4d6)
     - make signoff from a clean clone, the ECO's new last round
     - +0.352 (func, slow)
     - 0
     - +0.034 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.686
     - 44,000
     - make signoff with the ECO's new last round
   * - R29
     - d7b7310 with the clock sizing of 54272ba
     - probe from R28's placement to the routed database; sign-off's clocks, electrical and slack only
     - +0.312 (func, slow)
     - 0
     - +0.035 (func and shift, fast)
     - 0
     - not run
     - 0.668
     - 44,053
     - clock sizing
   * - R30
     - ecd1e9f (sign-off at e913fe9)
     - flow from a clean clone, resumed at the ECO in a second session; whole sign-off run
     - +0.566 (func, slow)
     - 0
     - +0.031 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.668
     - 44,055
     - clock sizing through sign-off
   * - R31
     - 3957533 (sign-off at 9dbf4cd)
     - flow from a clean clone of 6c6288b, brought to 3957533 before the ECO; whole sign-off run
     - -0.055 (func, slow)
     - -0.300
     - +0.030 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.671
     - 44,316
     - always-on branch, memory gates, sized ECO buffers
   * - R32
     - 6c6288b and 4236866
     - probes at the tree (placement parasitics); P4 also routed, before the ECO
     - +0.318 (P4 routed, func, slow)
     - not timed
     - +0.012 (P4 routed, func, fast)
     - 0 (P4)
     - not run
     - not counted
     - not counted
     - clock power probes
   * - R33
     - eabae9c
     - flow from a clean clone on a new machine; sign-off's slack and clocks only
     - +0.178 (func, slow)
     - 0
     - +0.031 (func and shift, fast)
     - 0
     - not run
     - 0.672
     - 34,281 synthesized
     - host gate through a whole run
   * - R34
     - d3bcc3b, ECO rebuilt at d6174e7
     - flow from a clean clone; whole sign-off run on the first database; slack, electrical and clocks on the last
     - +0.265 (func, slow)
     - 0
     - +0.033 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.672
     - 34,281 synthesized
     - chain-head ECO step, SPI mode 0
   * - R35
     - 9ab8dc4, sign-off at f8d860a
     - flow from a clean clone; ``make signoff`` and ``make signoff-release``
     - +0.006 (func, slow)
     - 0
     - +0.034 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.673
     - 34,281 synthesized
     - shift hold at spi_mosi from the flow
   * - R36
     - 8db0874, sign-off at 84081f7
     - flow from a clean clone; ``make signoff`` and ``make signoff-release``
     - +0.016 (func, slow)
     - 0
     - +0.035 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.672
     - 34,474 synthesized
     - detector control gate, release 1.1
   * - R37
     - 4296f8b
     - flow from a clean clone, a repeat of R36
     - -0.049 (func, slow, the flow's own timing)
     - not timed at sign-off
     - +0.047 (the flow's own timing)
     - 0
     - not run
     - 0.675
     - 34,474 synthesized
     - parts from R36 at the clock tree (``r37_repeat_build.rst``)
   * - R38
     - af80bb9 (base), 5c73016 (ECO)
     - base from a clean clone, functional ECO on its final database; ``make signoff`` and ``make signoff-release``
     - +0.049 (func, slow; base +0.054)
     - 0
     - +0.032 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.672
     - 34,474 and 34,433 synthesized (base, ECO)
     - release 1.2 (``r38_eco_release.rst``)
   * - R39
     - bd00f5c (second base build), d03b761 (fixes), 4c8bb5e (sign-off)
     - clean clone: R38's base again, then base hold ECO and functional ECO with the electrical fixes; ``make signoff`` and ``make signoff-release``
     - +0.048 (func, slow; base +0.054)
     - 0
     - +0.033 (func and shift, fast)
     - 0
     - 0 (main rules and density); LVS clean
     - 0.672
     - 34,474 and 34,433 synthesized (base, ECO)
     - release 1.2.1 (``r39_electrical_release.rst``)
   * - R40
     - 337a562 (build), 11a66db (sign-off)
     - clean clone: base and ECO again, byte for byte R39's; ``make signoff`` twice, the second with the kit's extra DRC rules on the ECO'd chip; ``make signoff-release``
     - +0.048 (func, slow; base +0.054)
     - 0
     - +0.033 (func and shift, fast)
     - 0
     - 0 (main rules, extra rules on the ECO'd chip, density); LVS clean
     - 0.672
     - 34,474 and 34,433 synthesized (base, ECO)
     - third build, extra rules (``r40_third_build_extra_drc.rst``)
   * - R41
     - 0ce4955 (base), a26713c (ECO)
     - empty build folder: base again, then the ECO with the slice check, report path and BIST bench patches (three earlier tries with the slot loop limit missed setup); ECO timing and ``make reset-arcs``, no sign-off run
     - +0.039 (func, slow, the ECO's timing)
     - 0
     - +0.032 (func and shift, fast)
     - 0
     - not run
     - 0.672
     - 127 cells added by the ECO
     - faults after release 1.2.1 (``r41_eco_faults.rst``)
   * - R42
     - adef93f (base, R41's), f4fb353 (ECO)
     - two forms of the slot loop limit on the shared adder (both missed setup, -1.4 and -2.2 ns after repair), then the ECO with R41's patches and the report push on a leaf of its tree; ECO timing, project checks and ``make reset-arcs`` pass; ``make signoff``: base OPEN (routing), ECO FAIL (equiv, frozen, clocks)
     - +0.007 (func, slow, the ECO's timing)
     - 0
     - +0.030 (func and shift, fast)
     - 0
     - not run
     - 0.672
     - 126 cells added by the ECO
     - slot loop limit on the adder, report push clock (``r42_eco_loop_adder.rst``)
   * - R43
     - fb72ecb (flow), e79ae89 (hold ECO steps), later commits (sign-off)
     - new run of the patched sources (patches 70 to 73 with their bench parts) to the filled GDS; ``make signoff`` twice, the second after the hold ECO sized the soft-reset trees and a late chain tail's clock
     - +0.194 (func, slow, the hold ECO's timing)
     - 0
     - +0.026 (func and shift, fast)
     - 0
     - 0; LVS clean
     - 0.679
     - 34,751 synthesized, 45,014 placed and routed
     - release 1.2.2, first layout (``r43_new_run_window_rest.rst``)
   * - R44
     - 51538c3 (hold ECO), later commits (sign-off)
     - R43's routed database through the hold ECO again, whose first round swaps scan chain ends far from the mean clock arrival (four tails); ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff-release``
     - +0.201 (func, slow)
     - 0
     - +0.031 (func and shift, fast)
     - 0
     - 0; LVS clean
     - 0.679
     - 34,751 synthesized, 45,025 placed and routed
     - release 1.2.2 (``r44_scan_chain_ends.rst``)

Figures are sign-off's for R04, R06, R07, R08, R10, R12, R13, R16 to R21,
R24, R28 to R31, R33 to R36, R38, R39 and R44 (extracted parasitics, one corner a session), the hold ECO's own timing
check (the same extraction and sessions) for R15, R22, R23, R25 to R27 and R43,
and the flow's own for R05, R09, R11, R14 and R32, and for R29's area and cells.
Each record is ``rNN_*.rst`` in
this folder.

``signoff.csv`` holds the main figures that sign-off's record check compares
against. It is written by ``signoff run --record`` and was last written from
R44's database by ``make signoff SIGNOFF_ARGS=--record``; its ``srx_chip_eco``
rows are still R39's, from the functional ECO's configuration, which is no
longer built. R18 failed that
check because the file, then written from R13's database, lacked eight
figures that the sign-off command now records.
