Design review
=============

The plan was read against the requirements by engineers who had no part in it,
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clocks, power, and the design's
own hazards. Each fault below was shown with a failing case and fixed in the
plan. The last column names the test or run that covers it. Runs are the
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset synchronizer on clk_spi releases only on the second SCLK edge of the first transfer, because SCLK is stopped between transfers. Two bits are lost and the first access goes to the wrong address.
     - high
     - No clk_spi synchronizer. The SPI shift logic is reset while ``spi_cs_n`` is high and released by its falling edge. Registers live in clk_core, which ignores requests during its own reset.
     - bench ``resets``: SPI access right after ``rst_n`` rises and after ``CTRL.DP_RESET`` clears; timing: recovery from ``spi_cs_n`` into the SPI shift registers, met at every corner in the whole sign-off run of R06
   * - 2
     - The AFE clock stops during reset and idle, so the clk_afe reset releases only after two AFE clocks. The first words are lost and the electrode count is off by two.
     - medium
     - The receiver discards words until the first ``afe_frame`` after its reset.
     - bench ``resets`` (AFE-side reset) and ``idle`` (AFE restarts), first frames checked against the model
   * - 3
     - A tip pass at one electrode every three cycles lands half of its port A reads in phase 0, where the lane reads its ring entry.
     - high
     - Port A is read by the detector only in cycles in which no lane reads, one electrode per three cycles, and each slice holds its tip word. The pass stays 384 cycles.
     - RTL assertions in ``corr_lane`` and ``detector`` (no detector read in a lane's read cycle), run in every bench run; ``workload`` reports equal the model's
   * - 4
     - MEN and REN dropped for the whole gap also switch off the winner's memory during the ring pass, which then holds DOUT, so ring magnitudes and positions are wrong in every burst.
     - high
     - Each memory's enables follow its own requests, so the winner's memory stays enabled through the ring pass.
     - bench ``workload`` and ``locked``: reports equal the model's
   * - 5
     - An early ``afe_frame`` in mid-window: the plan dropped the partial frame, but up to 88 of its samples are already integrated, and a marker one sample after another reads an address whose write is still in flight.
     - medium
     - Samples stay, the error is counted, the report is flagged invalid and the noise update is skipped. A marker at count 1 discards words up to the next marker. An early marker in a window's first frame restarts its product-only pass.
     - bench ``frame_errors``: markers at electrode 60, at count 1 and in a first frame; flags and counters against the model
   * - 6
     - Host reads of the profile memory collide with the ring pass writes, and reading 256 words over SPI spans several bursts.
     - medium
     - The profile is a snapshot for the host only; the centroid takes its neighbours from the peak tracker. Host reads have priority and delay the snapshot one cycle. A hold bit and a burst number register.
     - bench ``profile``: reads during a ring pass and under hold, compared with the model
   * - 7
     - A lane resumed in mid-window adds onto stale words and can win; a lane disabled during the tip pass can win with a frozen score.
     - medium
     - The enable mask and the mode are sampled only when a tip window opens.
     - bench ``modes``: search to locked and back in mid-burst, a hypothesis disabled during the tip pass
   * - 8
     - After a carrier hop the slot loop integrates early and late sums on the previous winner's lane and feeds the PI filter a random error.
     - medium
     - The error is applied only after this burst's winner select and only if the winner is unchanged; otherwise the integrator holds.
     - bench ``workload`` and ``modes`` (hop bursts), ``TIP_START`` and ``LOOP_STATE`` against the model
   * - 9
     - Picking the hypothesis count nearest 32,000 cells can choose 6, but no macro row has the 725 um that a sixth memory needs, and 52% would then need a core of about 1,900 um.
     - high
     - ``NUM_HYP`` stays 5 and may drop to 4 only. An estimate that is off corrects the planned size.
     - first synthesis: cell count recorded in runs/
   * - 10
     - A core sized to the pad-limited die gave 48.8% utilization against the required 52%.
     - medium
     - The core is derived from 52% and centred in the die.
     - CI floorplan check of utilization; placed utilization in runs/ (53.1% in R06)
   * - 11
     - The three-frame minimum ring window was derived wrongly; a one-frame ring window still meets the latency.
     - medium
     - The minimum ring window is one frame; the tip pass and re-read may run past the window.
     - bench ``workload``: latency figure at one-frame windows
   * - 12
     - The read path was budgeted with no logic in front of the capture register, but the test-mode bounding gate sits there.
     - low
     - Margin recomputed with the gate, about 1.0 ns before clock skew; memory clocks on an early branch of the tree.
     - routed timing of the memory read paths at the slow corner, R06: worst slack +3.08 ns from an accumulator memory, +2.68 ns from the noise map and +1.40 ns from the profile memory, with the memory clocks 1.6 to 1.9 ns ahead of the capture registers; R13, with the balanced tree: +3.60, +2.95 and +3.49 ns, memory clocks at 1.80 to 2.11 ns and the registers at 3.86 to 4.95 ns

A second reading of the plan against the requirements found six more cases.
Each was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A bit error puts a marker on electrode 127. The early marker is accepted, and the true marker then arrives at count 1, where it was ignored. From then on every true marker meets count 1, so every later burst is shifted by one electrode and reported valid.
     - high
     - A marker at count 1 flags the burst, discards words up to the next marker and restarts electrode 0 there.
     - bench ``frame_errors``: marker at count 1, reports after it equal the model's
   * - 14
     - A pen whose bursts fall outside the windows is never found: there is no winner, so the window never moves, and the search covers carriers but not burst phase.
     - high
     - Acquisition: while there is no winner the tip window start steps by half a tip window per burst.
     - bench ``acquire``: pen outside the first windows, steps and then tracking against the model
   * - 15
     - A window opening in mid-frame writes products alone only up to the next marker, so the other electrodes add onto sums left two bursts earlier.
     - medium
     - A window may open at any electrode and lasts whole frames. The product-only pass covers the first 128 samples after opening, whatever the marker.
     - bench ``workload`` and ``acquire``: windows opening at mid-frame electrodes, reports equal the model's
   * - 16
     - After power-up or BIST the noise map is random or zero, so a zero floor gives a false winner and a high one hides the pen.
     - high
     - The noise map is written from ``NOISE_INIT`` after the datapath reset and after every BIST run, and winner select waits for NOISE_VALID.
     - bench ``bist``: reception after BIST equal to the model; ``resets``: NOISE_VALID after DP_RESET
   * - 17
     - Resetting one side of the AFE FIFO leaves the other pointer, so the core replays old samples, and two Gray bits change at once.
     - high
     - A reset of either side clears both pointers, neither side moves until both are released, and reception resumes at the next marker with the burst flagged.
     - bench ``resets``: AFE-side and datapath resets in mid-traffic
   * - 18
     - The profile hold bit set between the tip and ring halves of a snapshot freezes tip data of one burst with ring data of the one before.
     - medium
     - The hold takes effect only between complete snapshots; STATUS.HOLD_ACTIVE tells the host when, and PROFILE_BURST changes at the same point.
     - bench ``profile``: hold set in mid-snapshot, contents against the model

The floorplan was rearranged after R13 (see the plan, "Memory placement"):
the lane memories moved to the corners, and the detector, the west column and
the host column fill the core between them. A reviewer with no part in the
change read only the requirements and the revised plan and worked the cases
below through it. The first draft of the plan did not place the profile memory
exactly, and the faults it allowed were settled in the text.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The profile memory, put in the gap between the north lane memories, leaves 7 um to each of them and shuts the host region in, with two 7 um slots for its 161 or more nets.
     - high
     - The profile memory stands at the top edge of the detector's region, 320 um below the north lane memories, and the host region is the column from the gap down to the detector. The profile memory first stood under the gap and then, because it split the detector's logic (R15), moved to the region's east corner.
     - CI floorplan check: channels and pin faces; placed database of R14
   * - 20
     - The report FIFO (512 bits, about 32,500 um2 as scan flops) has no region, and the north gap alone cannot hold it with the register file.
     - medium
     - The report FIFO shares the detector's region. The host region is the whole column above the profile memory (242 by 541 um).
     - region fills in the placement log of R14
   * - 21
     - The noise map covers the column above the receiver, so the sample bus to lanes 0 and 1 and the detector's nets to lanes 2 and 3 must go round it.
     - medium
     - No change. The nets go round the noise map's east end through the 560 um strip, which carries no region and takes their buffers. Each hop fits in the cycle with about 1 ns of buffered wire.
     - placed and routed timing of R14
   * - 22
     - Host reads of the profile memory during the snapshot stream have no priority, and a port register behind the root gate would not load with RUN low.
     - medium
     - No change. The interface specification gives the host read priority with a one-cycle stall of the stream, and the profile port registers are on the always-on branch, not behind the root gate.
     - bench ``profile``: reads during the ring pass and under hold; ``idle``: host reads with RUN low
   * - 23
     - A BIST run can start in mid-window, while a lane accesses its memory, and the memories' datasheet forbids an access in the cycle before and after BIST_EN changes.
     - medium
     - Not fixed. Every run overwrites the memories and bursts that overlap BIST have no winner, but a corrupted first or last BIST access could still report a false fail. The memory models do not check the rule, so no test shows it.
     - none; listed as a known weakness in verification.rst
   * - 24
     - A lane tile depth of 313 um leaves the lane tiles emptier than the other regions when a tile's area is estimated from the synthesis table.
     - low
     - No change. The depth is computed from the cell areas at the floorplan, and the placed fills are 38% for the lane tiles and 37% to 39% elsewhere (afe_rx 33%).
     - region fills in the placement log of R14
   * - 25
     - The always-on clock branch is not near the clock entry: the register file and SPI target in the north gap and every memory clock must keep their clock in idle.
     - low
     - The plan lists the always-on sinks, and their power is counted in the idle figures.
     - power ratios of R14
   * - 26
     - The plan still ruled out six hypotheses by the old row layout.
     - low
     - The plan states that the corner arrangement holds exactly four lane memories.
     - none needed
