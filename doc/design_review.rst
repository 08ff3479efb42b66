Design review
=============

The plan was read against the requirements by engineers who had no part in
writing it. They worked concrete cases through it in these areas:

- area and pin counts against the floorplan
- timing budgets across boundaries and corners
- clocks and power
- hazards of the design itself

Each fault below was shown with a failing case and fixed in the plan.
Rows 27 to 38 come from a second review of the clock and power sections,
after the always-on branch, the memory gates, the host gate and the ECO's
clock step were added. Of these, only row 29 is a fault of the design. It
was left in release 1.1 and is fixed by the functional ECO of release 1.2,
together with row 23.

Rows 39 to 49 come from a third review, by a reviewer who had no part in the
work and was given only the requirements and the plan's sections on the
detector control gate of release 1.1 and on the two fixes of release 1.2
(their registers, clocks, resets, scan and test-mode behaviour, and
constraints). The reviewer worked through transfers begun in reset, reset in
mid-transfer, a transfer right after each reset, BIST from the pin and the
register in a window and between bursts, and scan shift through the new
registers. Several rows show text that the plan lacked, not a fault of the
design, and the plan was completed there. We give for each the fix and the
test or run that covers it. Run numbers (R06, R13) refer to the run records.

Rows 50 to 54 were found after release 1.2.1, in simulation of its RTL and in
its constraints. Their fixes are patches of the sources, built in a new
layout run (R43), since the fix of row 50 missed setup in an ECO on the
released database (R41, R42).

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
     - No clk_spi synchronizer. The SPI shift logic is reset while ``spi_cs_n`` is high and released by its falling edge. The registers are in clk_core, which ignores requests while it is in reset.
     - bench ``resets`` (SPI access right after ``rst_n`` rises and after ``CTRL.DP_RESET`` clears), and recovery timing from ``spi_cs_n`` into the SPI shift registers, met at all corners in the whole sign-off run of R06
   * - 2
     - The AFE clock stops during reset and idle. The clk_afe reset therefore releases only after two AFE clocks. The first words are lost and the electrode count is off by two.
     - medium
     - The receiver discards words until the first ``afe_frame`` after its reset.
     - bench ``resets`` (AFE-side reset) and ``idle`` (AFE restarts), first frames checked against the model
   * - 3
     - A tip pass at one electrode every three cycles lands half of its port A reads in phase 0, where the lane reads its ring entry.
     - high
     - Port A is read by the detector only in cycles in which no lane reads, one electrode per three cycles, and each slice holds its tip word. The pass stays 384 cycles.
     - RTL assertions in ``corr_lane`` and ``detector`` (no detector read in a lane read cycle), active in all bench runs, and ``workload`` reports that match the model
   * - 4
     - MEN and REN dropped for the whole gap also switch off the memory of the winner during the ring pass. The memory then holds DOUT, and ring magnitudes and positions are wrong in all bursts.
     - high
     - The enables of each memory follow the requests to that memory, and the memory of the winner stays enabled through the ring pass.
     - bench ``workload`` and ``locked``, reports that match the model
   * - 5
     - An early ``afe_frame`` arrives in mid-window. The plan dropped the partial frame, but up to 88 of its samples are already integrated. A marker one sample after another reads an address whose write is still in flight.
     - medium
     - Samples stay, the error is counted, the report is flagged invalid and the noise update is skipped. A marker at count 1 discards words up to the next marker. An early marker in the first frame of a window restarts its product-only pass.
     - bench ``frame_errors`` with markers at electrode 60, at count 1 and in a first frame, flags and counters against the model
   * - 6
     - Host reads of the profile memory collide with the ring pass writes, and reading 256 words over SPI spans several bursts.
     - medium
     - The profile is a snapshot for the host only, and the centroid takes its neighbours from the peak tracker. Host reads have priority and delay the snapshot one cycle. A hold bit and a burst number register are added.
     - bench ``profile``, reads during a ring pass and under hold, compared with the model
   * - 7
     - A lane resumed in mid-window adds onto stale words and can win. A lane disabled during the tip pass can win with a frozen score.
     - medium
     - The enable mask and the mode are sampled only when a tip window opens.
     - bench ``modes``, search to locked and back in mid-burst, a hypothesis disabled during the tip pass
   * - 8
     - After a carrier hop the slot loop integrates early and late sums on the lane of the previous winner and feeds the PI filter a random error.
     - medium
     - The error is applied only after the winner select of this burst and only if the winner is unchanged. Otherwise the integrator holds.
     - bench ``workload`` and ``modes`` (hop bursts), ``TIP_START`` and ``LOOP_STATE`` against the model
   * - 9
     - Picking the hypothesis count nearest 32,000 cells can choose 6, but no macro row has the 725 um that a sixth memory needs, and 52% would then need a core of about 1,900 um.
     - high
     - ``NUM_HYP`` stays 5 and may drop to 4 only. An estimate that is off corrects the planned size.
     - first synthesis, cell count recorded in the run records
   * - 10
     - A core sized to the pad-limited die gave 48.8% utilization against the required 52%.
     - medium
     - The core is derived from 52% and centred in the die.
     - CI floorplan check of utilization, placed utilization in the run records (53.1% in R06)
   * - 11
     - The three-frame minimum ring window was derived wrongly. A one-frame ring window still meets the latency.
     - medium
     - The minimum ring window is one frame. The tip pass and re-read may run past the window.
     - bench ``workload``, latency figure at one-frame windows
   * - 12
     - The read path was budgeted with no logic in front of the capture register, but the test-mode bounding gate sits there.
     - low
     - Margin recomputed with the gate, about 1.0 ns before clock skew. Memory clocks on an early branch of the tree.
     - routed timing of the memory read paths at the slow corner (table below)

Row 12 is covered by the routed timing of the memory read paths at the slow
corner. R13 has the balanced clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack from an accumulator memory (ns)
     - From the noise map (ns)
     - From the profile memory (ns)
     - Clock arrival
   * - R06
     - +3.08
     - +2.68
     - +1.40
     - memory clocks 1.6 to 1.9 ns ahead of the capture registers
   * - R13
     - +3.60
     - +2.95
     - +3.49
     - memory clocks at 1.80 to 2.11 ns, capture registers at 3.86 to 4.95 ns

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
     - A bit error puts a marker on electrode 127. The early marker is accepted, and the true marker then arrives at count 1, where it was ignored. From then on each true marker meets count 1, and each later burst is shifted by one electrode and reported valid.
     - high
     - A marker at count 1 flags the burst, discards words up to the next marker and restarts electrode 0 there.
     - bench ``frame_errors``, marker at count 1, reports after it that match the model
   * - 14
     - A pen whose bursts fall outside the windows is not found. With no winner the window does not move, and the search covers carriers but not burst phase.
     - high
     - Acquisition. While there is no winner the tip window start steps by half a tip window per burst.
     - bench ``acquire``, pen outside the first windows, steps and then tracking against the model
   * - 15
     - A window opening in mid-frame writes products alone only up to the next marker. The other electrodes add onto sums left two bursts earlier.
     - medium
     - A window may open at any electrode and lasts whole frames. The product-only pass covers the first 128 samples after opening, whatever the marker.
     - bench ``workload`` and ``acquire``, windows opening at mid-frame electrodes, reports that match the model
   * - 16
     - After power-up or BIST the noise map is random or zero. A zero floor gives a false winner and a high one hides the pen.
     - high
     - The noise map is written from ``NOISE_INIT`` after the datapath reset and after each BIST run, and winner select waits for NOISE_VALID.
     - bench ``bist`` (reception after BIST matches the model) and ``resets`` (NOISE_VALID after DP_RESET)
   * - 17
     - Resetting one side of the AFE FIFO leaves the other pointer. The core then replays old samples, and two Gray bits change at once.
     - high
     - A reset of either side clears both pointers, neither side moves until both are released, and reception resumes at the next marker with the burst flagged.
     - bench ``resets``, AFE-side and datapath resets in mid-traffic
   * - 18
     - The profile hold bit set between the tip and ring halves of a snapshot freezes tip data of one burst with ring data of the one before.
     - medium
     - The hold takes effect only between complete snapshots. STATUS.HOLD_ACTIVE tells the host when, and PROFILE_BURST changes at the same point.
     - bench ``profile``, hold set in mid-snapshot, contents against the model

The floorplan was rearranged after R13 (the plan, section "Memory
placement"). The lane memories moved to the corners, and the detector, the
west column and the host column fill the core between them. A reviewer with no
part in the change read only the requirements and the revised plan and worked
the cases below through it. The first draft of the revised plan gave the
profile memory no exact place, and the faults that this allowed were settled
in the text.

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
     - The profile memory moved to the top edge of the detector region under the gap, 320 um below the north lane memories, and the host region is the column from the gap down to the detector. Because the memory split the logic of the detector there (R15), it later moved to the east corner of the region.
     - CI floorplan check of channels and pin faces, placed database of R14
   * - 20
     - The report FIFO (512 bits, about 32,500 um2 as scan flops) has no region, and the north gap alone cannot hold it with the register file.
     - medium
     - The report FIFO shares the detector region. The host region is the whole column above the profile memory (242 by 541 um).
     - region fills in the placement log of R14
   * - 21
     - The noise map covers the column above the receiver. The sample bus to lanes 0 and 1 and the detector nets to lanes 2 and 3 must go round it.
     - medium
     - No change. The nets go round the east end of the noise map through the 560 um strip, which carries no region and takes their buffers. Each hop fits in the cycle with about 1 ns of buffered wire.
     - placed and routed timing of R14
   * - 22
     - Host reads of the profile memory during the snapshot stream have no priority, and a port register behind the root gate would not load with RUN low.
     - medium
     - No change. The interface document gives the host read priority with a one-cycle stall of the stream, and the profile port registers are on the always-on branch, not behind the root gate.
     - bench ``profile`` (reads during the ring pass and under hold) and ``idle`` (host reads with RUN low)
   * - 23
     - A BIST run can start in mid-window, while a lane accesses its memory, and the datasheet of the memories forbids an access in the cycle before and after BIST_EN changes.
     - medium
     - Fixed in release 1.2 by a functional ECO. The BIST sequencer registers BIST_EN one edge after busy and starts the march two edges later, BIST_EN falls inside the drain two edges before busy, and the memory wrappers hold every functional enable low at the pins while busy is high. The run is two cycles longer (interface document, section "Memory BIST").
     - bench ``bist`` of release 1.2, with memory models that corrupt an access in the cycle before or after a BIST_EN change: starts from the pin and the register inside a window and between bursts. It fails on the release 1.1 RTL (run record of release 1.2)
   * - 24
     - A lane tile depth of 313 um leaves the lane tiles emptier than the other regions when the area of a tile is estimated from the synthesis table.
     - low
     - No change. The depth is computed from the cell areas at the floorplan, and the placed fills are 38% for the lane tiles and 37% to 39% elsewhere (afe_rx 33%).
     - region fills in the placement log of R14
   * - 25
     - The always-on clock branch is not near the clock entry. The register file and SPI target in the north gap and all memory clocks must keep their clock in idle.
     - low
     - The plan lists the always-on sinks, and their power is counted in the idle figures.
     - power ratios of R14
   * - 26
     - The plan still ruled out six hypotheses by the old row layout.
     - low
     - The plan states that the corner arrangement holds exactly four lane memories.
     - none needed
   * - 27
     - AFE_RESET or AFE_RUN low resets the write pointer of the receiver FIFO in mid-traffic with RUN at 1. The read side keeps its pointer, sees a torn write pointer and pops stale words into the open window.
     - high
     - No change. A reset of the write side also holds the read side, whose pointer clears and which pops nothing until both sides are out of reset and the write side has seen the read side's release. The receiver then discards words up to the next marker, and the burst that the reset hits is flagged invalid (row 17).
     - bench ``resets`` (AFE_RESET in a ring window) and ``afe_stopped`` (AFE_RUN cleared with RUN set, in traffic), reports against the model
   * - 28
     - Clearing RUN in mid-pass stops the datapath clock at once. The detector pass freezes and ends as a false report when RUN is set again, and the burst timer misses the edge that clears it.
     - high
     - No change. RUN is not a term of the root gate enable, which holds the gate open while the receiver is active, a burst is open, the detector is busy, BIST runs or the noise map is not yet valid. A pass in progress therefore finishes, as the interface document says (section "Where requests meet"), and the slot loop sits on the ungated clk_core branch and clears the timer on the next edge. The plan (section "Gating") now lists the terms of the root gate enable.
     - bench ``idle`` and ``windows`` (RUN cleared and set again, burst timer restarting from zero). A clear inside a detector pass is read from the RTL.
   * - 29
     - A transfer that starts while ``rst_n`` is low is decoded from the first SCLK edge after ``rst_n`` rises. A read of CTRL whose first edge comes in reset becomes a write of 0 to HYP_ENABLE.
     - medium
     - Fixed in release 1.2 by a functional ECO. A flag in the SPI target (``transfer_armed``), cleared while ``rst_n`` is low and set by the falling edge of ``spi_cs_n``, also holds the shift logic in reset, so that a transfer begun in reset, or cut by a reset, is ignored to its end with ``spi_miso`` low. Test mode forces the flag, and it stays out of the scan chains (plan, section "Test").
     - bench ``resets`` of release 1.2: a CTRL read and a write whose first edges come in reset, ``rst_n`` pulsed low in mid-write, a transfer one core period after ``rst_n`` rises, and a normal transfer after an ignored one. It fails on the release 1.1 RTL (run record of release 1.2)
   * - 30
     - Registers behind the clk_afe write-side, root and hypothesis gates are reset synchronously and keep their power-up values, because those gates are shut through reset. A valid bit left at 1 gives a phantom push or memory write when RUN rises.
     - medium
     - No change. Every control register behind a gate has an asynchronous reset, and only data registers that load on an enable have none. The host gate opens in reset only because the bench holds ``rst_n`` low from time zero, where an asynchronous reset sees no falling edge in simulation.
     - four-state reset check (R21, R31), and all twelve bench runs, which leave reset with RUN and AFE_RUN low and then set them
   * - 31
     - The BIST group gate loads only while BIST runs. The run flag cannot be set, and the compare, DONE and FAIL miss the last read, so a stuck bit in the last word passes.
     - medium
     - No change. The sequencer is on the ungated clk_core branch, and its inferred gates also load on the start request. Busy stays high for three drain cycles after the last access, which covers the read latency and the compare, and DONE and FAIL load in a separate register as busy falls. The memory, root and hypothesis gates stay open while busy is high.
     - bench ``bist`` (starts from the pin and the register, the run length to the cycle, a run in test mode that must fail all memories) and the gate-level ``bist`` run of R21 and R24
   * - 32
     - BIST started during a search burst shares the memories with the lanes and the detector and leaves the noise map at the last march background. All electrodes then exceed their floors, and false reports follow until the map is learned again.
     - medium
     - No change. BIST owns all memories while it runs. Bursts that overlap it are flagged invalid and have no winner, and the noise map is written from NOISE_INIT when BIST ends, with winner select held until NOISE_VALID (row 16, and the interface document, section "Where requests meet"). The datasheet rule on accesses next to a BIST_EN change remains a known weakness (row 23).
     - bench ``bist`` (BIST from the register inside a tip window, and BIST between bursts followed by the NOISE_INIT check)
   * - 33
     - The named clock gates have no test enable. In shift their enables come from flops that are shifting, and the flops of the register file, report FIFO, receiver and datapath lose shift edges.
     - medium
     - No change. The root, hypothesis, host, memory and receiver gates take ``test_mode`` on the test enable of their latch-based cell, and the inferred register-group gates take ``scan_en`` since R21. The memory gates are open in test mode and the macros see random accesses in shift, but their read data is forced to zero and their contents are not defined in test mode.
     - scan shift simulation through the four chains on the final netlist (R21, R24, R31)
   * - 34
     - In shift, chain steps from the early always-on registers into the late host registers, and from clk_half into clk_core once the mux bypasses the divider, miss hold. Neither gets a lockup latch, and both hold repairs run in functional mode only.
     - medium
     - No change. The flow's constraints leave ``scan_en`` and ``test_mode`` free, and the hold repairs after the tree and in the routed rounds time the scan paths between the clk_core branches with them. Scan stitching takes the clk_half mux for a clock root and puts a lockup latch at each step between clk_half and clk_core. Sign-off times hold in the shift mode at the slow, typical and fast corners.
     - shift-mode hold on the routed extraction at the fast corner (+0.034 ns in R28, +0.030 ns in R31, and R34) and the scan shift simulation of R31 and R34
   * - 35
     - Routing moves the datapath earlier against the always-on branch, and the chain heads land about 0.6 ns after the mean clk_core arrival. The head correction only adds delay and cannot bring a late head back.
     - medium
     - No change. On the extraction of R31 the routed always-on branch came 0.7 ns ahead of the datapath, with the heads 0.73 ns early, which is the direction that the correction repairs. Since R44 the first round of the hold ECO swaps a head that ends more than 0.25 ns late, and any chain tail more than half its clock's port-skew bar from the mean, for a flop of the same chain segment near the mean; sign-off's port-skew check judges the result. The plan (section "Clock balance") says so.
     - R31 and R33 (heads 0.73 and 1.28 ns early at the slow corner), and the port-skew check of sign-off at every corner in both modes in R34, R43 (a chain tail 1.218 ns late in shift, over the bar) and R44
   * - 36
     - The interrupt register drives ``irq_n`` from the always-on clk_core branch but is left out of the head correction. With an output constraint it fails the port-skew check, and without one the flow fails on an unconstrained endpoint.
     - low
     - No change. ``irq_n``, ``bist_done``, ``bist_fail`` and ``scan_out`` are bounded by a maximum delay of one core period that ignores clock latency, with no hold check, because the host and the tester sample them without a clock of the chip. Their registers are not port registers, and the chain heads are the only clk_core registers on a port path.
     - sign-off of R31 (three port registers on clk_core, all of them chain heads)
   * - 37
     - The requirements place seven macros, which means five hypotheses, but the search run enables four. The full load, the IR-drop load and the power ratios then come out one lane short.
     - medium
     - No change. The requirements accept four to six hypotheses after trial synthesis, and four came nearer the planned size (plan, section "Size and hypothesis count"). The chip has four lanes and six memories, the search run enables all four, and the full load, the ratios and the IR-drop load are measured on that build.
     - first synthesis at five and four hypotheses (R01, R02), bench ``workload`` with all four hypotheses enabled, and the power ratios of R31 (3.62 mW for each running lane)
   * - 38
     - In locked mode the winner select still reads the frozen slices and memory outputs of the gated lanes. A lane that held a large magnitude from the last search burst wins over LOCK_HYP.
     - medium
     - No change. Only hypotheses enabled at the tip window of the burst are eligible in the winner select, and in locked mode that is LOCK_HYP alone (plan, section "Winner select"). The scores of gated lanes are masked, not cleared.
     - bench ``modes`` (locked on hypothesis 3 after search bursts won by hypothesis 0, reports from hypothesis 3) and ``locked``
   * - 39
     - In shift, the detector's control gate stays shut once the detector holds an idle state, because none of its change conditions is true. Its registers then lose shift edges and the chains through them break.
     - high
     - No change. ``u_control_gate`` takes ``test_mode`` on the test enable of its latch-based cell, as the root and hypothesis gates do, so it is open for the whole of test mode. The plan (section "Test") now names it with the other gates.
     - scan shift simulation through the four chains on the final netlist of R36 and of release 1.2
   * - 40
     - The control gate is held open on ``rst_n``. A pulse shorter than half a core period never reaches its latch, and a release near a clock edge can let a short pulse through, so ``winner_ring`` leaves reset unknown.
     - medium
     - No change. The detector's reset input is the datapath reset, which the clk_core reset synchronizer asserts and releases on clock edges and which DP_RESET also drives. The hold-open term is therefore a clk_core signal that lasts at least two edges, and the plan (section "Gating") now says which reset it is.
     - four-state reset check (``make xcheck``) and ``make control-gate-proof``, on R36 and on release 1.2
   * - 41
     - DP_RESET is a term of neither the control gate nor the root gate, so a DP_RESET in idle reaches no control register and ``winner_ring`` is never reloaded by it.
     - medium
     - No change. The hold-open term is the datapath reset, which DP_RESET asserts, and the root gate opens while the noise map is not valid, which DP_RESET also causes. The plan (section "Gating") now says so.
     - bench ``resets`` (DP_RESET during traffic, reports after it checked against the model) and ``make control-gate-proof``
   * - 42
     - ``rst_n`` falling in mid-BIST clears busy, BIST_EN and BIST_MEN at once, in the cycle after a march access, and the memory gates then shut, so the idle edges around the BIST_EN change are lost.
     - medium
     - Not fixed. An asynchronous reset cannot keep the idle cycles. After any reset the noise map is written from NOISE_INIT, the first write of every window writes the product alone, and the profile snapshot is rewritten before the host can read it, so an access corrupted by the reset leaves no state that is read. The interface document (section "Memory BIST") states the exception.
     - none, listed as a known weakness in the verification document (section "Coverage")
   * - 43
     - The plan does not say what DP_RESET or AFE_RESET does to a BIST run. If DP_RESET cleared the sequencer in mid-march, the BIST_EN rule would break as in row 42.
     - medium
     - No change. The interface document (section "Where requests meet") states that BIST runs on through DP_RESET, and the sequencer is reset by the core reset alone.
     - none beyond the interface document and the RTL of the sequencer
   * - 44
     - A start while BIST_BUSY is high is not specified. Taken as a restart, it drops BIST_EN right after an access and delays ``bist_done``.
     - medium
     - No change. The interface document (section "Where requests meet") states that a start from either source while BIST runs is ignored.
     - bench ``bist`` (a second start from the register while busy, run length checked to the cycle)
   * - 45
     - The outcome of a BIST run that overlaps a burst or a host profile read is not given, although the capture registers load march data.
     - medium
     - No change. The interface document (section "Where requests meet") states that bursts overlapping BIST are flagged invalid and have no winner, and that a ``PROFILE_DATA`` read during BIST returns zero without incrementing the address.
     - bench ``bist`` (BIST from the register inside a tip window) and ``profile``
   * - 46
     - In shift the memory gates follow scan data while BIST_EN toggles with the chains, so the memories see accesses next to BIST_EN changes on every pattern.
     - low
     - No change. The memories' contents are not defined in test mode and their read data is forced to zero, so such an access changes nothing that a test observes. A BIST run in functional mode rewrites every word before it reads it.
     - none beyond row 33
   * - 47
     - The ECO adds a register on clk_core to the BIST sequencer, and a careless stitch can leave two chains differing by two flops.
     - low
     - Fixed in the ECO script. Each new register goes into the shortest chain that holds a register on its own clock, next to the nearest such register. The plan (section "Test") says so.
     - chain lengths in the ECO's log and the scan shift simulation through every chain on the release 1.2 netlist
   * - 48
     - No constraint is shown for the path from ``rst_n`` to the clear of the transfer flag, and the uncertain window around the rise of ``rst_n`` was stated on one side only.
     - low
     - The path is under the existing maximum delay of one core period from ``rst_n``, and sign-off times the flag's recovery against clk_cs in functional mode. The interface document now states that a transfer whose ``spi_cs_n`` falls within one core period before or after the rise of ``rst_n`` is served or ignored as a whole.
     - sign-off timing of release 1.2 (recovery at ``transfer_armed``) and bench ``resets`` (a transfer one core period after ``rst_n`` rises)
   * - 49
     - The comments on the new clock on ``spi_cs_n`` give the wrong reasons for its period and for the shift-mode clock.
     - low
     - The comments now say that the one path from the flag is bounded by a maximum delay, so the period times nothing and is set to the core period that the specification's limits ask of every other functional clock, and that the shift-mode clock only keeps the flag's clock pin from being reported unclocked.
     - sign-off checks ``sdc``, ``exceptions`` and ``constrained`` of release 1.2
   * - 50
     - At the least burst period a tracking step of up to 127 samples opens the next tip window before the detector has finished the burst before. With WINDOW 0x12 at 640 samples the next error is formed partly on the old peak electrode (-126 for -127), and with WINDOW 0x11 at 512 samples reports come up to 726 cycles late and later bursts are lost without a report.
     - high
     - Fixed by patch 70 in a new layout run (R43). A correction that moves the window earlier is held to the period's excess over its least value, so that two tip windows never open less than the least period apart in steady running. Row 54 covers the windows after a timer restart.
     - bench ``windows`` (window-spacing part at the least period, 50 above it and 4,146 above it); timing of R43
   * - 51
     - A BIST start during a detector pass stops the noise reads at once while lane reads already issued still load the slices, so a slice's own check of its magnitude queue fires in simulation although the outcome is the one the interface document gives.
     - low
     - Fixed by patch 71. The check is left off from a BIST start until the next pass clears the queue, and it still guards every pass that completes.
     - bench ``bist`` (starts in the tip pass, around the winner select and in the noise update)
   * - 52
     - Sign-off times no path through a clear or preset arc, so the assertion of DP_RESET or AFE_RESET, launched by a clk_core register, is untimed on its way through the cleared registers to registers that keep their values, such as ``TIP_START`` and the receiver's read pointers.
     - medium
     - The project's reset-arc check times these paths with the arcs enabled, on the final database in both modes at every corner. The crossing waiver of both sign-off configurations now gives this reason.
     - ``make reset-arcs`` in ``make signoff``, with patch 72, which takes the report push and the report FIFO out of the datapath reset (R43)
   * - 53
     - The detector reads a burst's invalid flag at its ring centroid, about 454 cycles after the last ring sample, while the slot loop loads the flag again when the next tip window opens. After a receiver reset late in a ring window the restarted timer opened the next window 48 cycles after that burst's last ring sample, and the burst's report came out with INVALID 0 and updated the noise map.
     - medium
     - Fixed by patch 73. The slot loop keeps the flag from the last ring sample, and the report and the noise update read that copy.
     - bench ``windows`` (receiver reset in a ring window)
   * - 54
     - After a receiver reset or a RUN restart the timer can meet ``TIP_START`` a few samples after the last ring sample of the burst before, far above the least period. The next window then opened before that burst's winner select and peak, and its loop error was formed partly on the old peak electrode (-127 where 7 was due).
     - medium
     - Fixed by patch 73. A tip window opens only once 256 samples have passed after the last ring sample of the burst before, the gap at the least period, and a timer match before that is skipped. The plan's sections on the burst timer and on report latency say so, and the slot loop's own check asserts that no winner or peak strobe comes while a tip window is open.
     - bench ``windows`` (RUN restart and receiver reset in a tip window)
