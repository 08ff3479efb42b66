R15: load enables and the corner floorplan, setup lost round the profile memory
===============================================================================

Commits 39b0b96 to e09afc2, ``make final finish NUM_CORES=8`` in a clean
clone. The run carried the RTL load enables for the power ratios (39b0b96),
the corner floorplan of R14 and the hold ECO stage after routing.

Three stops on the way were fixed in the flow and the run went on from the
step that had changed:

- Detailed placement failed on one buffer (``DPL-0036``, ``load_slew6855``) in
  the halo row between lane memory 2 and its read strip, where every row within
  reach belongs to an exclusive region. Buffers near a memory now join the
  nearest region (e11daef).
- Detailed routing stopped at once on the noise map's pins::

      [ERROR DRT-0416] Term A_DIN[32] contains offgrid pin shape. Pin shape ( 1200970 1223959 ) ( 1201230 1224219 ) is not a multiple of the manufacturing grid 5.

  The noise map's origin came from the lane depth unrounded (y 1032.879 um).
  Macro origins now go on the row grid (dadabd5).
- A pattern in the flow's ``pkill`` stopped the first attempt after synthesis.

Timing
------

Global routing ended with no overflow (12.5% of the tracks) and the flow's
repair at +0.01 ns of setup. After detailed routing, sign-off's extraction
gave a setup miss at the slow corner in functional mode that no earlier step
had shown::

    ECO timing func slow: setup -4.377 ns (37 at 0 or below), hold +0.038 ns (0 at 0 or below)
    ECO timing func typ: setup +1.135 ns (0 at 0 or below), hold +0.049 ns (0 at 0 or below)

The same figures hold on the routed database before the hold ECO, so the ECO
did not cause them. The worst path runs from ``tip_number[1]`` through the
detector's new pair-enable logic to ``run_pair[0]``. Its cells stood on both
sides of the profile memory, which the floorplan had put in the middle of the
detector's region, and the router took their nets round it: 874 um of wire for
``tip_number[1]`` against a half-perimeter of 505 um, 918 um for a net of
408 um, each driven by a size-1 cell with slews of 1.2 to 1.4 ns.

The profile memory was moved to the east corner of the detector's region
(644ef75, R16), so that the region holds no obstacle.

The hold ECO added one delay cell and left every mode and corner with hold of
+0.036 ns or better.
