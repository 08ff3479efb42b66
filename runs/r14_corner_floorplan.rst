R14: lane memories in the corners, regions that fill the core
=============================================================

Commit 9d499be. The R13 placement left the south-east quarter of the core
empty (a 430 um square between the noise map and the profile memory) and put
three lanes, the detector, the host interface and the slot loop into the upper
band, with one 152 um passage to the lower band. Each region was sized for 55%
fill and placed at a density of 0.65, so the cells, which take about a third of
the free core, gathered in front of the memory pins.

Candidates
----------

Each candidate was taken through global placement from the same synthesis
(``make place NUM_CORES=4``), and the last one through detailed placement, the
tree and global routing. The empty square is the largest square with no logic
cell outside the memories and their halos, from the floorplan check.

- Swap: the three rows of R13 with the noise map and the profile memory
  exchanged, so that the detector stands in the south-east quarter.
- A: lane memories in the four corners, pins towards the middle, the noise map
  centred on the south lane tiles with the detector above it, the west column
  for the slot loop, BIST and clocks, regions sized to fill the core, density
  0.65.
- D: as A, with the noise map moved west so that the west column is filled
  like the rest, the profile memory inside the detector's region under the
  north gap, density 0.45, and the fixes below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - Swap
     - A
     - D
   * - largest empty square, global placement
     - 450 um
     - 560 um
     - 360 um
     - 230 um
   * - largest empty square, detailed placement
     - 430 um
     - not run
     - not run
     - 210 um
   * - region fill at the floorplan
     - 54% to 55%
     - 54% to 55%
     - 23% (slot) to 48% (host)
     - 36% to 37% (afe_rx 32%)
   * - legalization displacement (mean)
     - 208,185 um (5.1 um)
     - not run
     - not run
     - 279,142 um (6.9 um)
   * - HPWL after legalization
     - 2.01 m
     - not run
     - not run
     - 2.21 m
   * - placed setup WNS, ideal clocks
     - +0.478 ns
     - not run
     - not run
     - +0.489 ns
   * - global route overflow
     - 0
     - not run
     - not run
     - 0 (12.3% of the tracks)

The swap only moved the hole to the middle of the east side, where the noise
map had been. A showed that density is the main lever. At 0.65 the placer
packed each region's cells against its pins and left a 360 um square in the
detector's east end. At 0.45, with every region sized to about the same fill,
the cells cover their regions evenly.

Two failures on the way to D were fixed in the flow:

- The first D placement stopped in legalization with one buffer unplaced
  (``DPL-0036``, ``wire6167`` on ``afe_gain[2]``, then ``wire6975`` on a BIST
  address pin of lane memory 1). The resizer had put each on a memory in a
  corner, where every free row within the legalizer's reach belongs to an
  exclusive region. Such a buffer now joins the nearest region.
- With the chain heads taken from the register nearest the scan pads
  (``a_select`` of the slot loop, which fans out to the whole error
  calculation), the long scan wire loaded its outputs and the placed slack
  fell to -0.028 ns. Heads are now taken only from registers whose bits drive
  one or two loads (``remainder`` of the slot loop's divider).

Detailed placement moved 1,234 of the detector's 10,013 cells more than 20 um,
against about 100 in each lane tile, because global placement spreads cells
over the profile memory inside the detector's region.
