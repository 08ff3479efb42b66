R18: make signoff on R13's design, DRC and LVS clean
====================================================

Commit 0f16d36 (R13's design with the outline added to the locked limits),
``make signoff NUM_CORES=8`` as one command in a clean clone, 3 h 53 min. It
was started before the floorplan and RTL changes of R14 to R17, so that DRC,
LVS and the function group were run on one commit again after R10 and R12.

The flow reproduced R13 (6_final.odb with 44,128 standard cells), and the
sign-off run gave 25 passed groups::

    PASS  lvs          26 of 26 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 10153 s
            note: not counted: 769 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    FAIL  record       8 of 9 items passed, 0 s
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 3 more
    SIGNOFF FAIL srx_chip (not signed off): 25 passed; failed: record; open: routing, slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

DRC is clean over the whole deck with the per-polygon fill of b87cc3f, which
took the last density markers of R08 away. The open groups are those of R13:
hold at the fast corner, both port skews and the routing top layer
(``tool:``). Of the project's checks, all passed but the power ratios (idle
17.9%, locked 55.8%). The record check failed only because the figures file
predates eight figures that the sign-off command now records.

The DRC deck took 2 h 49 min of the run. The lock check is not applicable in
a clone outside the project's working folder and was run there on its own.
