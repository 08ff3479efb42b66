R19: make signoff on the corner floorplan, DRC clean
====================================================

Commit 7a8e0db (R17's design, flow and hold ECO), ``make signoff
NUM_CORES=8`` as one command in a clean clone, started 05:25. It is the first
whole run from a clean checkout on the corner floorplan of R14 to R16, and
the first DRC run on it.

The flow reproduced R17 exactly: the same 43,833 placed cells and the same
hold ECO figures (``ECO timing func fast: setup +3.144 ns, hold +0.029 ns``).
The sign-off run gave::

    PASS  lvs          26 of 26 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 8613 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 986 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN srx_chip (not signed off): 26 passed; open: routing, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every item that failed is on the pending list: the clock slew at typical
(213 ps on three always-on clock pins), one flop output at 322.8 fF, and the
routing top-layer item under its ``tool:`` row, which was tried again and
still counts the 40 port pins on the bond pads. DRC ran the whole deck (863
rules and density) with no marker outside the kit's pad cells, where the
sign-off command leaves 769 markers of bond pad against I/O cell uncounted, as
in R18. LVS is clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (R13's design)
     - R19
   * - setup WNS, func slow (ns)
     - +0.050
     - +0.477
   * - hold WNS, fast (ns)
     - -0.027
     - +0.029
   * - DRC markers, whole deck
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - verdict
     - FAIL (record)
     - OPEN
   * - DRC time
     - 2 h 49 min
     - 2 h 24 min

Of the project's checks, all passed but the power ratios (idle 11.9%, locked
47.1% of 23.09 mW, as in R17). The whole command took 3 h 43 min and exited
with status 2 for the power ratios. The lock check is not applicable in a
clone outside the project's working folder and was run there on its own.
