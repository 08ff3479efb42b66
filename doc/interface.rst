Interface
=========

Tortona-SRX is the digital die of a two-chip stylus receiver. It takes the
AFE's sample stream, correlates every sample against ``NUM_HYP`` carrier
hypotheses (4), finds the pen carrier and its tip and ring positions, and
reports them to the host over SPI. This document gives what is seen at the
ports and registers, fully enough to verify the chip from. The arithmetic
that produces the report is in the plan (section "Signal processing"), and
the Python reference model follows it bit for bit.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``osc_clk``
     - in
     - clk_core
     - 115.2 MHz core clock from the board oscillator
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``afe_clk``
     - in
     - clk_afe
     - AFE return clock, 57.6 MHz, phase unknown
   * - ``afe_data[11:0]``
     - in
     - clk_afe
     - sample, two's complement, captured on the rising edge
   * - ``afe_valid``
     - in
     - clk_afe
     - ``afe_data`` holds a sample
   * - ``afe_frame``
     - in
     - clk_afe
     - this sample is electrode 0
   * - ``afe_conv_clk``
     - out
     - clk_conv
     - AFE conversion clock, core clock divided by two
   * - ``afe_run``
     - out
     - clk_conv
     - AFE converts while high (``CTRL.AFE_RUN``)
   * - ``afe_gain[2:0]``
     - out
     - clk_conv
     - AFE gain code (``CTRL.AFE_GAIN``)
   * - ``spi_sclk``
     - in
     - clk_spi
     - SPI clock, mode 0, up to 10 MHz, idle low
   * - ``spi_cs_n``
     - in
     - clk_spi
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - clk_spi
     - host data, sampled on the rising edge
   * - ``spi_miso``
     - out
     - clk_spi
     - target data, changed on the falling edge, low while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - clk_core
     - interrupt, active low, level
   * - ``bist_start``
     - in
     - async
     - a rising edge starts the memory BIST
   * - ``bist_done``
     - out
     - clk_core
     - high once a BIST run has finished, until the next start
   * - ``bist_fail``
     - out
     - clk_core
     - high with ``bist_done`` when any memory failed
   * - ``test_mode``
     - in
     - static
     - scan test mode; low in application
   * - ``scan_en``
     - in
     - static
     - scan shift enable; low in application
   * - ``scan_in[3:0]``
     - in
     - scan
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan
     - scan chain outputs, low in the RTL until the chains are stitched

AFE interface
-------------

The AFE converts on every rising edge of ``afe_conv_clk`` while ``afe_run`` is
high and returns one word per ``afe_clk`` cycle. ``afe_clk`` has the frequency
of ``afe_conv_clk`` and an unknown, fixed phase, so the receiver crosses it
through an eight-word asynchronous FIFO. Electrodes arrive in order 0 to 127,
and ``afe_frame`` marks electrode 0. A word with ``afe_valid`` low is ignored.

After any reset of the receiver, words are discarded until the first word with
``afe_frame`` high, which becomes electrode 0. From then on the core counts
electrodes modulo 128 and checks each marker against its count:

.. list-table::
   :header-rows: 1

   * - Marker seen at count
     - Action
   * - 0
     - normal
   * - 2 to 127 (early marker)
     - the word becomes electrode 0, ``ERRORS.FRAME`` counts, the current burst is flagged invalid
   * - 1
     - ``ERRORS.FRAME`` counts, the burst is flagged invalid, this word and all words up to the next marker are discarded, and that marker restarts electrode 0
   * - none at count 0
     - not checked

A sample that is already integrated is never taken out. An early marker inside
a window's first 128 samples restarts that window's product-only pass (see the
plan, section "Sample pipeline"). A word written while the FIFO is full is
dropped, ``ERRORS.OVERFLOW`` counts, IRQ OVERFLOW is set and the burst open at
that moment is flagged invalid. A word leaves the FIFO within 6 core cycles of
the rising edge of ``afe_clk`` that captures it. A dropped word takes no electrode count and no
burst timer count, so the next marker is seen early and handled as the table
above says. At the specified clock rates the FIFO never fills.

While ``CTRL.AFE_RUN`` is 0 the receiver's clock is gated, so ``afe_data``,
``afe_valid`` and ``afe_frame`` are ignored whatever ``afe_clk`` does. After
AFE_RUN is set, words are discarded until the first word with ``afe_frame``
high, which becomes electrode 0, as after a reset of the receiver. AFE_RUN at 0
holds the receiver's clk_afe side in reset in the same way as AFE_RESET, so
both FIFO pointers clear, words still in the FIFO are lost and a burst in
progress is flagged invalid. Words that ``afe_clk`` captures 12 core cycles or
more after the write that clears AFE_RESET or DP_RESET, or sets AFE_RUN, takes
effect are received.

The AFE outputs ``afe_run`` and ``afe_gain`` change only on the rising edge of
``afe_conv_clk``. ``afe_conv_clk`` runs whenever ``osc_clk`` runs and the core
is out of reset.

SPI target
----------

SPI mode 0 (clock idle low, data sampled on the rising edge and changed on the
falling edge), most significant bit first. Every transfer starts with
``spi_cs_n`` falling, at least 50 ns before the first rising edge of
``spi_sclk``, and carries one register access:

.. list-table::
   :header-rows: 1

   * - Access
     - Bits on ``spi_mosi``
     - Bits on ``spi_miso``
   * - write
     - ``0``, address[6:0], data[31:0] (40 clocks)
     - zero
   * - read
     - ``1``, address[6:0], 8 turnaround bits (ignored), 32 don't-care bits (48 clocks)
     - zero for 16 clocks, then data[31:0]

A write takes effect in the core within 8 core cycles of the 40th rising edge.
A read samples the register within 8 core cycles of the 8th rising edge, so the
turnaround byte covers the clock-domain crossing. A transfer that ends early
has no effect, except that a read whose address byte was complete may already
have had its side effect (a ``REPORT_LO`` pop or a ``PROFILE_DATA`` increment).
Extra clocks after the last bit are ignored. ``spi_cs_n`` high holds the SPI
shift logic in reset, and ``spi_cs_n`` stays high at least 50 ns between
transfers.

While ``rst_n`` is low or the core reset synchronizer has not yet released the
core, SPI requests are ignored: writes are lost and reads return zero. The soft
resets in ``CTRL`` do not affect the SPI target or the registers.

From release 1.2 the SPI target has a transfer flag, which is cleared while
``rst_n`` is low and set when ``spi_cs_n`` falls. While the flag is clear the
SPI shift logic is held in reset, so a transfer that overlaps ``rst_n`` low is
ignored by the SPI target itself:

- A transfer whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored up to
  the rise of ``spi_cs_n`` that ends it, even after ``rst_n`` has risen.
- If ``rst_n`` falls during a transfer, the rest of that transfer is ignored,
  even if ``rst_n`` rises again before ``spi_cs_n`` rises. A request already
  made at the 8th or 40th rising edge meets the reset as in release 1.1.

An ignored transfer (or its ignored part) makes no request, so it writes no
register and has no read side effect, and ``spi_miso`` stays low until
``spi_cs_n`` rises. The host must let ``spi_cs_n`` fall at least one core
period (8.68 ns) after ``rst_n`` rises, and such a transfer is served
normally, because the core leaves reset long before the request at the 8th
rising edge. A transfer whose ``spi_cs_n`` falls within one core period
before or after the rise of ``rst_n`` is either served or ignored as a whole.

Registers
---------

Registers are 32 bits wide at word addresses 0x00 to 0x1F. Unlisted bits and
addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5352_0104
     - [31:16] 0x5352, [15:8] version 1, [7:0] ``NUM_HYP``
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] RUN, [1] AFE_RUN, [2] LOCKED, [3] DP_RESET, [4] AFE_RESET, [5] BIST_START (write 1 to start, reads 0), [6] PROFILE_HOLD, [10:8] LOCK_HYP, [14:12] AFE_GAIN
   * - 0x02
     - ``HYP_ENABLE``
     - RW
     - 0x0000_000F
     - [3:0] one bit per hypothesis in search mode
   * - 0x03
     - ``STATUS``
     - RO
     - see below
     - [0] REPORT_READY, [1] REPORT_FULL, [2] NOISE_VALID, [3] BIST_BUSY, [4] BIST_DONE, [5] BIST_FAIL, [6] HOLD_ACTIVE, [7] TRACKING, [10:8] WINNER, [11] WINNER_VALID, [15:12] REPORT_COUNT, [24:16] PROFILE_BURST
   * - 0x04
     - ``IRQ_STATUS``
     - RO / W1C
     - 0x0000_0000
     - [0] REPORT (mirrors REPORT_READY, not cleared by writing), [1] DROP, [2] FRAME, [3] OVERFLOW, [4] BIST
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0001
     - bits as ``IRQ_STATUS``
   * - 0x06
     - ``ERRORS``
     - RO, any write clears
     - 0x0000_0000
     - [11:0] FRAME, [23:12] OVERFLOW, [31:24] DROP, each saturating
   * - 0x07
     - ``BIST_RESULT``
     - RO
     - 0x0000_0000
     - [3:0] fail per accumulator memory, [5] noise map fail, [6] profile fail
   * - 0x08
     - ``ROWS``
     - RW
     - 0x0000_0030
     - [6:0] R, electrodes 0 to R-1 are rows (2 to 126)
   * - 0x09
     - ``PRODUCT_SHIFT``
     - RW
     - 0x0000_0005
     - [2:0] right shift of the mixer products
   * - 0x0A
     - ``NOISE_PARAM``
     - RW
     - 0x0000_0038
     - [3:0] K, threshold = mean + K x spread / 4; [6:4] ALPHA, update rate 2^-ALPHA
   * - 0x0B
     - ``NOISE_INIT``
     - RW
     - 0x0100_0040
     - [31:16] initial mean, [15:0] initial spread
   * - 0x0C
     - ``SCORE_MIN``
     - RW
     - 0x0000_1000
     - [23:0] least score that can win
   * - 0x0D
     - ``BURST_PERIOD``
     - RW
     - 0x0000_0C00
     - [15:0] burst period P in samples (at least tip, offset and ring lengths plus 256)
   * - 0x0E
     - ``TIP_START``
     - RW
     - 0x0000_0000
     - [15:0] burst timer value at which the tip window opens (below P), no sooner than 256 samples after the last ring sample of the burst before
   * - 0x0F
     - ``WINDOW``
     - RW
     - 0x0000_0011
     - [3:0] TIP_FRAMES (1 to 15), [7:4] RING_FRAMES (1 to 15), [31:16] RING_OFFSET in samples
   * - 0x10
     - ``LOOP_GAIN``
     - RW
     - 0x0000_0840
     - [7:0] KP, [15:8] KI
   * - 0x11
     - ``LOOP_STATE``
     - RO
     - 0x0000_0000
     - [7:0] last error (signed), [31:8] integrator bits [23:0]
   * - 0x12
     - ``BURST_COUNT``
     - RO
     - 0x0000_0000
     - [8:0] number of the last burst whose tip window opened
   * - 0x13
     - ``REPORT_HI``
     - RO
     - 0x0000_0000
     - bits [63:32] of the oldest report, zero when none
   * - 0x14
     - ``REPORT_LO``
     - RO, read pops
     - 0x0000_0000
     - bits [31:0] of the oldest report, zero when none; the read removes the report
   * - 0x15
     - ``PROFILE_ADDR``
     - RW
     - 0x0000_0000
     - [7:0] profile address, [7] window (0 tip, 1 ring), [6:0] electrode
   * - 0x16
     - ``PROFILE_DATA``
     - RO, read increments
     - 0x0000_0000
     - [15:0] magnitude at ``PROFILE_ADDR``; the read then increments ``PROFILE_ADDR`` modulo 256
   * - 0x17 to 0x1A
     - ``NCO_STEP0`` to ``NCO_STEP3``
     - RW
     - 0x0000_0000
     - [23:0] phase step per sample of each hypothesis, in units of 2^-24 of a turn

``STATUS`` reads 0x0000_0000 after reset except NOISE_VALID, which becomes 1
once the noise map has been initialised (384 cycles after the datapath leaves
reset). NOISE_VALID falls one core cycle after BIST_BUSY rises and stays 0
until the noise map has been initialised again, 385 cycles after BIST_BUSY
falls or after the DP_RESET release if that comes later. WINNER and
WINNER_VALID give the result of the last winner select, so a burst without a
winner clears WINNER_VALID. WINNER reads 0 while WINNER_VALID is 0. TRACKING
is 1 when the last winner select was a tracking step of the slot loop.

The winner select comes 402 core cycles after the last tip-window sample
leaves the receiver FIFO when the detector has finished the burst before
(see "Where requests meet"), and the error in ``LOOP_STATE`` changes 29
cycles after that sample. WINNER, WINNER_VALID and TRACKING change at the select, and
the loop writes ``TIP_START`` within 30 cycles after it. A tip window that ends
while the noise map is being initialised, after DP_RESET or BIST, has its
select, without a winner, up to 530 cycles after its last sample.

Control fields
~~~~~~~~~~~~~~

- RUN enables the burst timer and the windows. With RUN low, samples still
  pass through the receiver but no window opens.
- LOCKED selects locked mode: only hypothesis LOCK_HYP integrates. In search
  mode the hypotheses in ``HYP_ENABLE`` integrate. LOCKED, LOCK_HYP and
  ``HYP_ENABLE`` are sampled when a tip window opens and hold for that whole
  burst, so a change in mid-burst takes effect at the next tip window.
- A LOCK_HYP of ``NUM_HYP`` or more (4 to 7) enables no hypothesis. A locked
  burst then has no winner and no report, takes the acquisition step and has a
  loop error of 0, as a search burst with ``HYP_ENABLE`` at 0 does. CTRL reads
  back the value written.
- DP_RESET holds the core datapath in reset while 1: receiver core side,
  broadcast, lanes, detector, slot loop and the report FIFO. AFE_RESET holds
  the receiver's clk_afe side in reset while 1. Registers, SPI and BIST are not
  affected.
- PROFILE_HOLD: see "Profile snapshot".
- A write to ``CTRL`` sets every field at once, so a write made for one field
  must carry the current value of the others.

Reports
-------

A report is written into the eight-entry report FIFO for every burst that has
a winner. Bursts without a winner write nothing.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - INVALID: a receiver error, FIFO overflow, reset or BIST hit the burst
   * - 62
     - HOP: the previous burst had a different winner
   * - 61
     - LOCKED: the burst ran in locked mode
   * - 60
     - zero
   * - 59:57
     - winning hypothesis
   * - 56:48
     - burst number
   * - 47:36
     - tip position on the rows
   * - 35:24
     - tip position on the columns
   * - 23:12
     - ring position on the rows
   * - 11:0
     - ring position on the columns

A position is in 1/32 of an electrode pitch from the first electrode of its
axis (rows start at electrode 0, columns at R).

The report is written at most 640 core cycles after the last ring-window
sample has left the receiver FIFO, and ``irq_n`` falls two cycles after the
report is written if IRQ_ENABLE.REPORT is set. HOP is set only when the
previous burst had a winner and it was a different hypothesis.

``irq_n`` is low while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. REPORT is
1 while the report FIFO is not empty. DROP is set when a report is dropped
because the FIFO is full, FRAME on a counted marker error, OVERFLOW on a
receiver FIFO overflow and BIST when a BIST run finishes. Writing 1 clears
bits 1 to 4.

Where requests meet
-------------------

The core serves host requests one at a time, in the order of their
transfers, so two host requests never meet. A host request can meet the
datapath, BIST or a pin in the same core cycle, and a setting can change while
a burst uses it. The outcome of each such case is given below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - report push and ``REPORT_LO`` pop in one cycle
     - both take place. With the FIFO full the pop is done first, so the push is kept. A ``REPORT_LO`` read pops only a report that was waiting when it was read
   * - report push with the FIFO full and no pop
     - the new report is dropped, ``ERRORS.DROP`` counts, IRQ DROP is set
   * - report push between a ``REPORT_HI`` and a ``REPORT_LO`` read
     - a push never replaces the oldest report, so the two reads give one report if REPORT_READY was set before the ``REPORT_HI`` read. With the FIFO empty ``REPORT_HI`` reads zero, and a push before the ``REPORT_LO`` read makes that read return and remove the new report's low half
   * - timer match with ``TIP_START`` less than 256 samples after the last ring sample of the burst before (after a timer restart or a ``TIP_START`` write)
     - no tip window opens at that match. The timer runs on, and the next window opens at the next match
   * - host write to ``TIP_START`` and a slot loop update
     - a host write that lands after a winner select and before the loop writes ``TIP_START``, which it does within 30 core cycles, wins. The loop's correction or acquisition step for that burst is lost
   * - host write to ``ERRORS`` and a counted error in one cycle
     - the counters clear and the error is not counted. Its ``IRQ_STATUS`` bit is still set
   * - host ``PROFILE_DATA`` read and a snapshot write in one cycle
     - the host read goes first and returns the word as it was before that write. The snapshot write follows one cycle later
   * - BIST start from the register and from the pin in one cycle
     - one run
   * - BIST start after a burst's winner select
     - the winner and the loop decision stand. A report not yet written when BIST starts is not written, the noise update is skipped and ``PROFILE_BURST`` keeps its value
   * - BIST with ``CTRL.PROFILE_HOLD`` set
     - BIST overwrites the profile memory whatever the hold, so the held snapshot is lost
   * - ``CTRL.DP_RESET`` set or released while BIST runs
     - BIST runs on. The noise map is initialised once both have ended
   * - host ``PROFILE_DATA`` read and a BIST start from the pin
     - if BIST starts in the cycle in which the read samples its register or in the next one, the read returns zero or a stale word and still increments ``PROFILE_ADDR``. A BIST that starts later leaves the read as usual
   * - BIST start (register or pin) while BIST runs
     - ignored
   * - BIST and reception
     - BIST owns every memory. Bursts that overlap it are flagged invalid and have no winner, and the noise map is initialised again when BIST ends. BIST does not touch the lanes' products or the slot loop, so such a burst still gets the loop error of its tip window in ``LOOP_STATE``, and then takes the acquisition step with the integrator unchanged
   * - host ``PROFILE_DATA`` read during BIST
     - returns zero and does not increment the address
   * - host ``PROFILE_DATA`` read while ``CTRL.DP_RESET`` is 1
     - returns zero and does not increment the address
   * - ``CTRL.DP_RESET`` during traffic
     - the burst in progress is abandoned without a report, the report FIFO is emptied, and the noise map is initialised again from the current ``NOISE_INIT`` after the release. The burst counter, the loop state, WINNER, TRACKING and PROFILE_BURST clear; ``TIP_START``, ``ERRORS``, ``IRQ_STATUS`` and every read-write register keep their values
   * - IRQ_STATUS write of 1 and an event on the same bit
     - the bit stays set
   * - ``CTRL.AFE_RESET`` during traffic
     - both FIFO pointers clear, the burst in progress is flagged invalid, and reception restarts at the next ``afe_frame`` after the release. The burst's report carries INVALID and its noise update is skipped whenever the next tip window opens. The restarted burst timer opens no tip window sooner than 256 samples after that burst's last ring sample
   * - ``CTRL.AFE_RUN`` cleared during traffic
     - as ``CTRL.AFE_RESET``, with reception restarting at the next ``afe_frame`` after AFE_RUN is set again
   * - ``CTRL.RUN`` cleared inside a burst
     - the burst runs to the end of its ring window and is processed as usual. The burst timer is held at zero and no tip window opens until RUN is set again. The first sample after RUN is set again is counted as 0, and a tip window opens at the first match of the timer with ``TIP_START`` that comes at least 256 samples after the burst's last ring sample, so a match sooner than that is skipped
   * - write to ``CTRL`` or ``HYP_ENABLE`` in the cycle in which a tip window opens
     - the new LOCKED, LOCK_HYP or ``HYP_ENABLE`` counts from the next burst
   * - write to ``ROWS``, ``PRODUCT_SHIFT``, ``NOISE_PARAM``, ``NOISE_INIT``, ``SCORE_MIN``, ``BURST_PERIOD``, ``WINDOW``, ``LOOP_GAIN`` or an ``NCO_STEP`` register while a burst or its detector passes run
     - these registers are not sampled at the tip window. ``ROWS`` is taken when the tip window ends, ``SCORE_MIN`` at the winner select and ``LOOP_GAIN`` during the loop decision. The others are used sample by sample or word by word, so the burst is processed partly with the old value and partly with the new one, and a ``WINDOW`` write can change the length of an open window. The host writes them while RUN is low, or between bursts once the detector has finished the last one
   * - tip window that ends while the detector still works on the burst before
     - does not happen. A tip window opens only 256 samples or more after the last ring sample of the burst before, which is the gap at the least ``BURST_PERIOD``, and a tracking step earlier is held to the period's excess over its least value. The detector has then finished the burst before when the next tip window ends, so it serves one burst at a time and every report comes within 640 cycles of its last ring sample

Profile snapshot
----------------

The profile memory holds the magnitudes of the winning hypothesis for every
electrode of the tip window (addresses 0 to 127) and the ring window (128 to
255). A snapshot is written for each burst with a winner: the tip half during
the winner's re-read and the ring half during the ring pass. ``PROFILE_BURST``
gives the burst number of the last complete snapshot.

With ``CTRL.PROFILE_HOLD`` set, the hold takes effect only between complete
snapshots. A snapshot begins at the winner select of its burst. A snapshot
already begun is finished, and STATUS.HOLD_ACTIVE rises
when it has been, so the host must wait for HOLD_ACTIVE before it reads. While
the hold is active no snapshot is written and ``PROFILE_BURST`` does not
change. Clearing PROFILE_HOLD ends the hold at once, and HOLD_ACTIVE falls.

``CTRL.DP_RESET`` holds HOLD_ACTIVE at 0 whatever PROFILE_HOLD is. A snapshot
is never in progress after the release, so with PROFILE_HOLD set HOLD_ACTIVE
is 1 again two core cycles after the write that clears DP_RESET takes effect,
and no burst after the release writes a snapshot until PROFILE_HOLD is
cleared. The profile memory keeps its contents through DP_RESET.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - After release
   * - ``rst_n``
     - everything
     - registers at reset values, noise map initialised, receiver held until AFE_RUN is set and then waiting for ``afe_frame``
   * - clk_core synchronizer (two cycles after ``rst_n`` rises)
     - registers, datapath, BIST, SPI core side
     - SPI accepted from the next transfer
   * - clk_half synchronizer
     - AFE output registers
     - ``afe_run`` and ``afe_gain`` low until the first clk_half edge after release
   * - clk_afe synchronizer, ``CTRL.AFE_RESET``, or ``CTRL.AFE_RUN`` at 0
     - receiver write side and both FIFO pointers
     - reception restarts at the next ``afe_frame``; the interrupted burst is flagged invalid
   * - ``CTRL.DP_RESET``
     - datapath, report FIFO, both FIFO pointers
     - burst timer at zero, noise map initialised again
   * - ``spi_cs_n`` high
     - SPI shift logic
     - next transfer starts cleanly

No interface accepts a transfer while the logic behind it is in reset. A FIFO
pointer pair is only released when both of its sides are out of reset.

Memory BIST
-----------

A rising edge on ``bist_start`` (synchronized) or a write of 1 to
``CTRL.BIST_START`` runs March C- over all six memories through their BIST
ports. ``bist_done`` and ``bist_fail`` hold the result until the next start,
and ``BIST_RESULT`` names the failing memories. The noise map is initialised
again when BIST ends. After a run that passes, ``PROFILE_DATA`` reads zero
until the next snapshot. Because the memories read zero with ``test_mode`` high,
a BIST run in test mode reports every memory as failed. Its result stays when
``test_mode`` falls again, until the next start or reset.

A run has a fixed length. STATUS.BIST_BUSY rises and ``bist_done`` falls on
one rising edge of ``osc_clk``, and 5,126 cycles later ``bist_done`` rises and
BIST_BUSY falls on the same edge. From the pin, the first of these edges is the
second after the edge that first samples ``bist_start`` high, so ``bist_done``
rises 5,128 cycles after that edge. From the register, it is the edge after
the write takes effect, so ``bist_done`` rises 5,127 cycles after the write
takes effect and 5,128 to 5,135 cycles after the 40th rising edge of
``spi_sclk``. These lengths apply from release 1.2, which adds two idle cycles
at the start of a run. In release 1.1 the same figures were 5,124, 5,126 and
5,125 cycles.

From release 1.2 the run keeps the rule of the memory datasheet (IHP SG13G2
SRAM datasheet, section on BIST mode) that no read, write or write-through is
made in the cycle before and after BIST_EN changes. Counting rising edges of
``osc_clk`` from the edge on which BIST_BUSY rises (edge 0), every port of
every memory sees the following at its pins.

.. list-table::
   :header-rows: 1

   * - Edges
     - BIST_EN
     - MEN (functional)
     - BIST_MEN
   * - 1
     - 0
     - 0
     - 0
   * - 2 and 3
     - 1
     - 0
     - 0
   * - 4 to 5,123
     - 1
     - 0
     - March C- accesses, one per edge (profile memory at addresses below 256 only)
   * - 5,124
     - 1
     - 0
     - 0
   * - 5,125 and 5,126
     - 0
     - 0
     - 0

The memory clocks run at every edge from 1 to 5,126, so each memory sees
BIST_EN change and the idle edges around it. The functional enables of the
lanes, the detector and the host are held low at the pins for the whole of
that span, wherever the burst stands when the run starts. At edge 0 a
functional access issued before the start can still reach a memory. From edge
5,127 on the memories are free for functional accesses again.

A chip reset in the middle of a run ends it at once, without the idle edges,
because the reset is asynchronous. The rule can then be broken for one
access. After the reset the noise map is written from ``NOISE_INIT``, each
window's first write stores the product alone and the profile snapshot is
written again before the host can read it, so no corrupted word is read.

Test mode
---------

With ``test_mode`` high, the root, hypothesis, host and receiver clock gates
are open, the clk_half domain runs on ``osc_clk``, the reset synchronizers are
bypassed so that ``rst_n`` resets the chip directly, and the memories' read
data is forced to zero. The register-group clock gates that synthesis infers
open while ``scan_en`` is high and follow their enables otherwise, so the
netlist behaves as the RTL in capture and in a BIST run. Only scan and BIST
results are defined in test mode, and the rest of the status (a report, its
interrupt) is not. The four scan
chains shift on ``osc_clk``, ``afe_clk`` and ``spi_sclk`` at up to 25 MHz with
``scan_en`` high. The tester drives the three clocks in phase and holds
``rst_n`` high and ``spi_cs_n`` low, because the SPI shift registers are reset
while ``spi_cs_n`` is high, in test mode as well.

From release 1.2 the SPI target's transfer flag (section "SPI target") is
forced set in test mode. The SPI shift logic is then reset by ``rst_n`` low or
``spi_cs_n`` high alone, as in release 1.1, and a transfer that overlaps
``rst_n`` low is not ignored in test mode. The flag is not in a scan chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks, from ``scan_in[n]`` to ``scan_out[n]``
   * - 0
     - ``spi_sclk`` falling edge, ``spi_sclk``, ``osc_clk``
   * - 1, 2
     - ``osc_clk``
   * - 3
     - ``osc_clk``, the clk_half domain, ``afe_clk``

The flops of each clock are kept together and split into four chains whose
lengths differ by at most one flop, stitched by location after placement. A
lockup latch sits where a chain passes from one clock to another on the same
edge. The build's chain report gives each chain's length and order. On the
routed database, a chain end whose clock lies far from its clock's mean
arrival trades places with a flop of the same chain and clock near the mean;
the hold ECO's chain-end report lists those swaps and the final ends.
