Plan
====

Tortona-SRX is the stylus downlink receiver of a notebook touch controller,
built as one IHP SG13G2 chip. The AFE samples 128 row and column electrodes at
450 kS/s each and streams one 12-bit sample per 57.6 MHz cycle. The core runs
at 115.2 MHz (8.68 ns), two cycles per sample. It mixes each sample against
``NUM_HYP`` carrier hypotheses at once (4), integrates I and Q per electrode
over a tip window and a ring window, picks the carrier after the ring window,
interpolates the tip and ring positions and hands the host a report.

The chip is one flat level, ``srx_chip``, which contains the pad ring and
``srx_core``. Ports, registers and reports are given in the interface
document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - AFE receiver
     - ``afe_rx``
     - clk_afe, clk_core
     - input capture behind a clock gate that AFE_RUN shuts, eight-word asynchronous FIFO with Gray pointers, electrode counter, marker checks
   * - Sample broadcast
     - ``sample_bcast``
     - clk_core
     - two register stages from the receiver to the lane tiles, the second holding the sample once per lane
   * - NCO bank
     - ``nco`` (one per hypothesis)
     - clk_core
     - 24-bit phase accumulator, quarter-wave table, 10-bit sine and cosine
   * - Correlator lane
     - ``corr_lane`` (one per hypothesis)
     - clk_core
     - 12x10 mixer, saturating read-modify-write of the accumulator memory
   * - Detector slice
     - ``det_slice`` (one per hypothesis)
     - clk_core
     - magnitude, noise threshold, score
   * - Detector
     - ``detector``
     - clk_core
     - noise map, pass sequencer, winner select, peak tracker, profile snapshot, centroid with one divider, noise update
   * - Slot timing loop
     - ``slot_loop``
     - clk_core
     - burst timer, window placement, early-late discriminator, PI loop filter
   * - Host interface
     - ``spi_target``, ``regfile``, ``report_fifo``
     - clk_spi, clk_core
     - SPI mode 0, registers, 8x64 report FIFO, interrupt
   * - Memory BIST
     - ``mbist``
     - clk_core
     - March C- through the BIST ports of the memories
   * - Clocks and resets
     - ``clk_rst``
     - all
     - core/2 divider, test clock mux, root, hypothesis and host clock gates, reset synchronizers

A lane tile is one ``nco``, one ``corr_lane``, one ``det_slice`` and one
accumulator memory. Memories, clock gates, clock muxes and synchronizers sit
behind the wrappers ``sram_acc``, ``sram_noise``, ``sram_profile``, ``icg``,
``clk_mux`` and ``sync2``.

Sample pipeline
---------------

The receiver pops at most one FIFO word in two cycles. The pop starts a
sample slot of two cycles, phase 0 and phase 1.

Burst timer and windows
~~~~~~~~~~~~~~~~~~~~~~~

The slot loop counts samples, not cycles, in a burst timer that runs from 0 to
P-1 (``BURST_PERIOD``) while ``CTRL.RUN`` is set. Only words that the receiver
accepts are counted, and each sample carries the timer value it was counted
at. The timer stays at 0 while RUN is low. The first sample after RUN rises,
or after a reset of the receiver or the datapath, is counted as 0. A tip
window then opens at the timer's first match with ``TIP_START`` that comes
256 samples or more after the last ring sample of the burst before.

When a sample arrives with the timer equal to ``TIP_START`` and no window is
open, that sample opens the tip window. The tip window lasts TIP_FRAMES x 128
samples, then RING_OFFSET samples pass, then the ring window lasts
RING_FRAMES x 128 samples. A window may open at any electrode.

A tip window opens only once 256 samples have passed after the last ring
sample of the burst before. This is the gap at the least period, which the
detector's schedule needs (see "Report latency"), and it means that the
winner w and peak p of the burst before are known when the next window opens.
At or above the least period the timer never meets ``TIP_START`` sooner in
steady running, since the loop's step earlier is held to the period's excess
(see "Slot loop"). After the timer restarts, or after a host write to
``TIP_START``, it can: the match is then ignored, the timer runs on, and the
next window opens at the next match, normally one period later.

Opening the tip window starts a burst. The burst number increments (nine bits,
the first burst after reset is number 0) and the bank bit toggles (the first
burst uses bank 0). A burst lasts from its tip-opening sample to its last ring
sample, offset included, and a timer match with ``TIP_START`` inside a burst is
ignored. LOCKED, LOCK_HYP and ``HYP_ENABLE`` are sampled when the tip window
opens.

``WINDOW`` is used as it stands, and a write inside a burst changes the open
window. The host writes it while RUN is low or between bursts.

A window keeps its length when an early marker moves the electrode count.
Electrodes skipped by the marker are not written in that window, and the burst
is flagged invalid in any case. Receiver errors and an AFE-side reset flag only
the burst that is open when they happen.

Each sample is tagged on its way to the lanes with these flags:

- tip and ring
- first, for one of the first 128 samples of its window
- bank
- early and late (see "Slot loop")
- burst start, for the sample that opened the tip window

An early marker, or the marker that ends a discard or follows a receiver
reset, accepted while a window's first pass is open (within 128 samples of
the window's opening or of the last such restart) starts the count of 128
again. Each electrode then gets one product-only write after the marker. A
marker on the tip window's last sample or in the offset gap does not restart
the count.

A receiver reset inside a window flags the burst invalid and clears the burst
timer, which counts the first sample after the reset as 0. The window keeps
its position, so the lost words are not counted, and the next ``afe_frame``
restarts electrode 0 and, inside the first pass, the count of 128. Unlike an
early marker it does not count in ``ERRORS.FRAME``, and later tip windows are
placed from the restarted timer, no sooner than 256 samples after the last
ring sample of the burst that was cut. The same holds for the first window
after RUN rises again while a burst was still in progress.

The invalid flag of a burst is final at its last ring sample and is kept from
there for its report and its noise update, because these can come after the
next tip window has opened.

Accumulator addressing
~~~~~~~~~~~~~~~~~~~~~~

Each hypothesis has one 512x32 two-port memory. Address bit 8 is the bank, bit
7 the window (0 tip, 1 ring) and bits 6:0 the electrode. A word holds Q in bits
31:16 and I in bits 15:0, both signed.

For each tagged sample, each enabled lane reads its word on port A in phase 0,
captures the read data in a register at the memory pins, adds the products and
writes the sum on port B two cycles later. The read-modify-write needs no
bypass, because the same address comes back only after 128 samples (256
cycles). The memory is never cleared. Instead the first write of a window
writes the product alone.

Signal processing
-----------------

The reference model and the RTL compute the same bits from this section. We
write ``>>>`` for an arithmetic right shift (floor), ``sat16(x)`` clamps to
-32768 to 32767, and ``|x|`` of -32768 is 32768.

NCO
~~~

Hypothesis h has a 24-bit phase. The sample that opens the tip window uses
phase 0, and each later sample of the burst uses the previous phase plus
``NCO_STEPh``, modulo 2^24, up to the end of the ring window. Bits 23:14 of the
phase give a quadrant q (bits 23:22) and an index i (bits 21:14). The table
holds ``T[i] = round(511 x sin(2 pi (i + 0.5) / 1024))`` for i = 0 to 255
(T[0] = 2 and T[255] = 511).

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[255-i]
   * - 1
     - T[255-i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255-i]
   * - 3
     - -T[255-i]
     - T[i]

Mixer and accumulation
~~~~~~~~~~~~~~~~~~~~~~

For a sample s (12 bits, signed) of a tagged window, lane h forms
``pI = sat16((s x cos) >>> PRODUCT_SHIFT)`` and ``pQ = sat16((s x sin) >>> PRODUCT_SHIFT)``.
For the first write of an electrode in a window the new word is (pQ, pI).
Otherwise it is ``(sat16(Q + pQ), sat16(I + pI))`` with (Q, I) the stored word.

Magnitude, threshold and score
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 16 bits unsigned. The noise
map holds for hypothesis h and electrode e a mean and a spread, both 16 bits
unsigned, at address ``{h / 2, e}`` (bits 8:7 and 6:0). Even hypotheses use word
bits 31:0 and odd ones bits 63:32, with the mean in the upper half of each.

``threshold = mean + ((spread x K) >> 2)``, and the excess of an electrode is
``mag - threshold`` if that is positive and 0 otherwise. The score of a
hypothesis is the sum of the excesses of the tip window over all 128 electrodes
(24 bits, which cannot overflow).

Winner select
~~~~~~~~~~~~~

A hypothesis is eligible when it was enabled at the tip window of the burst.
The winner is the eligible hypothesis with the largest score, provided that
score is at least ``SCORE_MIN`` and above zero. Equal scores go to the lower
index. A burst with no eligible score above the bar has no winner and no
report.

Bursts that overlap BIST, and bursts whose tip window opens before NOISE_VALID
rises, have no winner either.

Peak tracker and centroid
~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitudes of the winner in each window are split into two axes, rows
(electrodes 0 to R-1) and columns (R to 127). For each window and axis the peak
is the electrode with the largest magnitude, the lowest index on ties. m0 is its
magnitude, mL and mR those of its neighbours inside the same axis (0 where the
neighbour lies outside the axis).

``num = mR - mL`` and ``den = 2 x m0 - mL - mR``. If den is 0 the fraction f is 0.
Otherwise ``f = sign(num) x floor(16 x |num| / den)``, which lies in -16 to 16.
The position is ``clamp(32 x (peak - first electrode of the axis) + f, 0, 4095)``.

The tip peak electrode, used by the slot loop, is the peak of the row or
column axis of the tip window with the larger m0, rows on a tie.

Noise map initialisation and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the datapath leaves reset and after each BIST run, the detector writes
``{NOISE_INIT.mean, NOISE_INIT.spread}`` to both halves of all 384 words
(addresses 0 to 383). NOISE_VALID then rises.

One hypothesis pair is updated after each burst that is not flagged invalid,
whether it has a winner or not. The pair is p = burst number modulo 3. The
update covers each electrode and each hypothesis h of the pair that was
eligible and whose tip magnitude was at or below its threshold (the old one).
With ``d = mag - mean`` (signed), the new values are:

- ``mean' = mean + (d >>> ALPHA)``
- ``spread' = spread + ((|d| - spread) >>> ALPHA)``

Both are clamped to 0 to 65535. Halves of ineligible hypotheses, of electrodes
above threshold and of hypotheses beyond ``NUM_HYP`` are written back
unchanged.

Slot loop
~~~~~~~~~

The loop tracks the burst phase on the tip peak electrode p of the winner w of
the previous burst. While the tip window is open, for each sample of electrode
p it adds the products pI and pQ of lane w to an early sum when the index of
the sample in the window is below ``floor(F/2) x 128``, and to a late sum when
it is at least ``(F - floor(F/2)) x 128``, with F = TIP_FRAMES. The four sums
(E_I, E_Q, L_I, L_Q) are 24 bits, signed, and start at zero with each tip
window.

At the end of the tip window the loop forms ``mE = mag(E_I, E_Q)`` and
``mL = mag(L_I, L_Q)`` (the same formula, wider) and the error
``err = sign(mE - mL) x min(127, floor(128 x |mE - mL| / (mE + mL)))``.
The error is 0 when ``mE + mL = 0`` or the loop has no previous winner. A
positive error means that the burst started before the window, and the window
moves earlier.

At winner select the loop does one of three things:

- Tracking, when the winner equals w. The integrator becomes
  ``clamp(integ + err x KI, -2^23, 2^23 - 1)``, the correction is
  ``c = clamp((err x KP + integ) >>> 8, -127, 127)`` with the new integrator,
  and ``TIP_START`` becomes ``(TIP_START - c) mod P``. A step earlier (c > 0)
  is further held to ``clamp(P - Pmin, 0, 127)``, the excess of the period
  over its least value ``Pmin = 128 x (TIP_FRAMES + RING_FRAMES) +
  RING_OFFSET + 256``, so that two tip windows never open less than the least
  period apart. The limit applies to the correction only, and the integrator
  keeps its value.
- Hop, when the winner differs from w or is the first winner. The integrator
  holds and ``TIP_START`` is unchanged.
- Acquisition, when there is no winner. ``TIP_START`` becomes
  ``(TIP_START + F x 64) mod P`` and the integrator holds. The tip window steps
  by half its length each burst until the pen falls into it.

Afterwards w becomes the winner (or none) and p the tip peak electrode of this
burst. ``LOOP_STATE`` keeps the error of the last burst whatever the decision.

A few cases need care:

- The error is 0 when lane w did not integrate in this burst (disabled, or
  locked to another hypothesis), and always 0 with one tip frame.
- An invalid burst with a winner still takes its loop decision and writes its
  profile snapshot.
- A burst with no winner because of BIST takes the acquisition step.

Detector schedule and latency
-----------------------------

The requirement is a report and a window correction within 640 cycles of the
last ring-window sample. The detector does most of its work while the ring
window is still open, in five steps.

1. Tip pass, from the end of the tip window. The noise map streams one word
   per cycle, three per electrode, 384 cycles in all. Each slice sums its
   score.

   The detector reads port A of the lane memories only in cycles in which no
   lane reads (not in phase 0 of a sample in a window), one electrode per three
   cycles. Each slice holds its tip word until the noise words arrive. The
   cycles of a pair with no enabled hypothesis are kept, but the memory is not
   enabled in them.
2. Winner select at the end of the tip pass, then the slot loop decision. The
   tip entries of the winner are read again, one per free cycle, into the peak
   tracker and the profile snapshot.
3. Ring pass, after the last ring sample. The ring entries of the winner are
   read one per cycle, 128 cycles and a short drain.
4. Centroid. Four interpolations share one divider, and then the report is
   written.
5. Noise update of one pair. Each of the 128 electrodes takes a read and a
   write of the noise map, with the tip words of the two lanes read again on
   port A. The update runs after the report and is finished before the next tip
   pass.

With a one-frame ring window, 43 electrodes of the tip pass (129 cycles) and
all of the re-read (128 cycles) fall after the last ring sample. The ring pass
and the centroid follow (about 220 cycles), about 480 cycles in all. The RTL
count is given in "Report latency". The bench measures the latency at the
shortest windows.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Size (um)
     - Use
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 685.5 x 219.8
     - I/Q accumulators, port A read, port B write
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 784.5 x 191.3
     - noise mean and spread
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.8 x 118.8
     - profile snapshot, host readable

The enables of each memory follow the requests to that memory (lane window
sample, detector pass, BIST, host read). A disabled hypothesis and the idle part
of the gap leave MEN and REN low, while the memory of the winner stays enabled
through the ring pass. Read data goes straight into a register at the memory
pins, behind only the test-mode gate (see "Memory read path" for the reason).

Size and hypothesis count
-------------------------

The hypothesis count moves the size most. Each hypothesis adds a lane tile of
about 5,800 cells and one accumulator memory. The size first planned was
32,000 placed cells, and ``NUM_HYP`` is five or four, whichever count the first
synthesis puts nearer that figure. Six is excluded, because the floorplan
holds exactly four lane memories, one in each corner of the core (see
"Floorplan").

.. list-table::
   :header-rows: 1

   * - NUM_HYP
     - Cells after synthesis
     - Without buffers and ties
     - Standard-cell area (mm2)
     - Run
   * - 5
     - 47,372
     - 44,362
     - 0.64
     - R01
   * - 4
     - 41,164
     - 38,527
     - 0.57
     - R02

Four is nearer. ``NUM_HYP`` is 4 and the chip has six memories.

Both counts were taken before synthesis inferred register-group clock gates,
which remove the enable multiplexers. With the gates, four hypotheses come to
34,684 cells after synthesis and 39,635 after placement (R03), which is the
corrected planned size. The released chip has 34,261 cells after synthesis
and 43,996 after routing and the hold ECO, of which 4,521 are timing-repair
buffers and 2,008 clock buffers and inverters (R24).

The noise map keeps three hypothesis pairs per electrode, and the third is
unused at four hypotheses. The tip pass therefore still reads three noise words
per electrode (see "Detector schedule and latency"), and the noise update skips
every third burst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - clk_core
     - port ``osc_clk``
     - 8.68 ns
     - board oscillator
   * - clk_half
     - divider in ``clk_rst``
     - 17.36 ns
     - AFE output registers and the forwarded clock
   * - clk_conv
     - port ``afe_conv_clk``
     - 17.36 ns
     - generated on the output port, master clk_half
   * - clk_afe
     - port ``afe_clk``
     - 17.36 ns
     - AFE return clock, asynchronous to clk_core
   * - clk_spi
     - port ``spi_sclk``
     - 100 ns
     - SPI host clock, asynchronous

Clock gating has three levels. A root gate covers the datapath, one gate
covers each hypothesis and one the detector's control registers, and further
gates cover register groups. Memory clocks
and the always-on control branch off ahead of the root gate. Each memory has a
gate of its own, which opens for the edges that carry an access and for the
whole BIST run. A memory ignores an edge without an access, so this gate
changes nothing that the memory does. A host gate on the always-on branch
covers the register file, the report FIFO and the core side of the SPI
target.

Gating
~~~~~~

The root gate opens while the receiver is active, a burst is open, the
detector is busy, BIST runs or the noise map is not yet valid. RUN is not one
of these terms, so a burst and its detector passes finish after RUN falls.

Register groups load only when their value can change. Their inferred gates
then stay shut in idle and in the quiet parts of a burst.

- Pipelines of single-cycle pulses (sample tags, the early and late pipes, the
  read pipes of the detector, the request pulses of the host) load while a
  pulse is in flight.
- The BIST sequencer and its port and compare registers load while BIST runs.
- The interrupt registers load when one of their inputs moves.
- The host gate opens for a request, its response, a report push or pop, and
  while the core or datapath reset is held. The winner, the error counters, the interrupt
  and the request synchronizer stay ahead of it.
- The capture registers of the noise and profile memories load when a read
  returns.
- The burst timer is cleared once when RUN falls.
- The profile write data is loaded for a write only.

The detector's control registers (sequencer step, pending windows, noise port
controls, strobes, centroid, divider and peak tracker) are mostly single flops
or change in every cycle of a pass, so they get no inferred gate. They sit
behind a control gate (``u_control_gate``) under the root gate instead. Its
enable is the OR of each register's own change condition, listed next to the
gate with the names of the registers, and it is held open while the
detector's reset is asserted, because ``winner_ring`` has no reset. That reset
is the datapath reset, which the clk_core reset synchronizer asserts and
releases on clock edges and which DP_RESET also asserts. The latch of the gate sees the clock
about 1.5 ns before the leaf flops, so the terms are register outputs and the
decodes that the registers use already. The deepest is the step change
(``step_next != step``). The pass time stays on the datapath clock, because it
counts in every step until it saturates.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Datapath clock edges
     - Edges through the control gate
   * - ``locked``
     - 26,066
     - 8,607 (33.0%)
   * - ``workload``
     - 40,958
     - 14,995 (36.6%)

The edges are counted in the power-ratio window, from stream word 2048 to the
end. The gate is open mainly in the tip, reread, ring and update passes.

The synchronizers, the reset logic, the clk_half divider, the read side of the
receiver and a few single flops stay on the ungated clk_core branch.

The memory gates and the other gates of the clocks unit are placed with that
unit next to the clock entry, so the long branch out to each memory is gated
as well. In locked mode only the running lane's memory and the detector's
memories during their accesses see the clock.

The write side of the receiver has a separate gate on clk_afe, enabled by the
reset synchronizer of that side. AFE_RUN low holds the write side in reset as
AFE_RESET does. The return clock of the AFE then costs nothing in idle,
whatever the AFE does with it.

Each lane tile takes its samples from a separate copy of the second broadcast
stage, which loads only while the hypothesis of that tile is enabled in the
burst. In locked mode the sample bus to the gated tiles therefore stands
still.

Clock balance
~~~~~~~~~~~~~

The tree builder balances each gated net by itself and takes the clock pin of
a gate for a sink. The always-on registers and the group gates on clk_core
therefore come out about 2 ns ahead of the registers behind the root and
hypothesis gates. The builder also makes almost every buffer a
``sg13g2_buf_8``. We correct both after the tree is built:

- Every tree buffer gets the smallest of ``sg13g2_buf_2``, ``_4`` and ``_8``
  that keeps the slew on its net within 0.13 ns at the slow corner on
  placement parasitics (R29: 1,011, 479 and 59 of 1,549, and 11% less
  standard-cell power at full load).
- Before the tree is built, the always-on registers and the group gates on
  clk_core are moved onto a net of their own behind one buffer at the clock
  entry. The builder would otherwise put the gates on the tree of the
  memories, and the balance would find no branch above the leaves that
  reaches registers only (R30: 33 chains with 130 cells, which switch in
  every mode).
- That branch gets one chain of delay cells at its top, which brings its
  latest tenth to the median of all clk_core registers. Each branch that is
  still early gets a chain at its own entry, which brings its mean arrival to
  the same median.
- The clk_half registers are raised to the same median behind the clock mux.

The memory clocks stay early, as the read path needs, and so does the clk_half
divider, whose output is the forwarded clock.

The tree is built to a clk_core latency of about 4.6 ns at the slow corner,
the median arrival of its registers on placement parasitics. That is what the
deepest branch needs: the pad, the root gate, a hypothesis gate, a group gate
and three or four buffer levels down to leaves of eight flops across a lane
tile. Early branches are raised to it and no branch is sped up, because each
delay cell of the balance switches on every edge that its branch sees.

At the tree the balance sees every branch within 0.25 ns of that median. Once
routed, the spread is wider (R33, slow corner, 98% of the registers inside
2.2 ns). The always-on branch and its group gates arrive at about 3.8 ns and
the 904 registers behind the host gate at about 5.3 ns. We accept that
spread. Raising the always-on branch by 1.3 ns would take delay chains that
switch in idle too, and the host branch is gated off for all but a few cycles
of each host access, so the 636 hold cells in front of it cost area rather
than power.

The chain heads are the only clk_core registers on a port path in
functional mode (``scan_in``), and their clock must stay within 0.5 ns of the
mean arrival of all clk_core registers. That mean lies above the median
because of the late host branch, and the routed clock moves the always-on
branch, where the heads sit, by up to 0.7 ns against the datapath (R31). The
heads are therefore judged on the extraction of the routed database. The
first two rounds of the hold ECO measure them as the mean is measured
(midway between early and late, at the slow corner) and put delay cells in
front of the clock pin of each head that is more than 0.15 ns early.

In shift mode the chain tails drive ``scan_out`` and are port registers too,
within 1.2 ns of the mean. The stitch picks the tails by location before the
tree exists, and a register behind the host gate and the report FIFO's own
gate arrives up to 1.3 ns after the mean. So, before the heads are measured,
the first round of the hold ECO measures every chain end on the extraction
and swaps each one that lies more than half its clock's tightest port-skew
bar from the mean (a head only when late, since early heads get the delay
cells above) for the nearest flop of the same clock domain and chain segment
that lies within 0.1 ns of the mean at every corner. That flop leaves its
place in the chain, whose neighbours are joined, and becomes the new end; the
round then routes the changed nets and repairs their hold with the rest
(``flow/scan_ends.tcl``, report ``5_4_eco_round1_scan_ends.txt``).

Resets
------

``rst_n`` is synchronized separately into clk_core, clk_half and clk_afe.

``CTRL.DP_RESET`` asserts the datapath reset from a clk_core register
(``dp_release``), and AFE_RESET, DP_RESET or AFE_RUN low hold the receiver's
clk_afe side from another (``afe_hold``). Both clear their registers
asynchronously, so the assertion runs through the clear arcs of those
registers to any register that keeps its value and loads from them, in the
same cycle. With the ECO's report path patch the report push and the report FIFO stay out of
the datapath reset and are cleared by DP_RESET synchronously, on the edge on
which the datapath reset asserts, because their asynchronous clear reached
the register file and the host gate late in that cycle. The report push runs
on the ungated core clock, so that no clock gate whose enable the datapath
reset reaches decides whether it clears. The other such paths
are timed by ``make reset-arcs`` with the clear arcs enabled.

The SPI shift logic has no synchronizer. It is reset while ``spi_cs_n`` is high
and released by the falling edge of ``spi_cs_n``, half an SCLK period or more
before the first rising edge.

From release 1.2 a transfer flag (``transfer_armed``) also holds the shift
logic in reset. It is cleared asynchronously while ``rst_n`` is low and set by
the falling edge of ``spi_cs_n``, so a transfer that began in reset, or that a
reset cut, is ignored until ``spi_cs_n`` rises. Its clock is ``spi_cs_n``
(clk_cs in the constraints), and its only load is the reset of the shift
logic. The path from the flag to those resets is a crossing from clk_cs to
clk_spi and is bounded to one core period, as the other crossings are. The
release of ``rst_n`` reaches the flag under the bound of ``rst_n``, so a
transfer may start one core period after ``rst_n`` rises.

Test
----

In test mode the detector's control gate is open, like the root and
hypothesis gates, because its latch-based cell takes ``test_mode`` on its test
enable.

Test mode forces the transfer flag set, so that the SPI shift logic sees
``rst_n`` and ``spi_cs_n`` exactly as in release 1.1. The flag is kept out of
the scan chains, because its clock is ``spi_cs_n``, which the tester holds low
through shift. It would never see a shift edge and would break its chain. Its
faults are left to the functional tests, since the forced flag hides it from
every scan capture.

The ECO of release 1.2 adds one register on clk_core, ``u_core.u_mbist.bist_en``.
The ECO script puts each new register into the shortest chain that holds a
register on the same clock gate, next to the nearest such register, so the
chain lengths stay within one flop of each other.

A BIST run owns all memories from the edge after it starts until its busy flag
falls. From release 1.2 the memory wrappers hold the functional enables low at
the pins for that whole span, and the sequencer leaves idle edges around each
change of BIST_EN. BIST_EN rises one edge after busy, and the first march
access follows two edges later. BIST_EN falls two edges after the last march
access, inside the existing drain, two edges before busy falls. The memory
clock gates stay open on busy rather than on BIST_EN, so the memories see
those idle edges. The run is two cycles longer than in release 1.1 (interface
document, section "Memory BIST").

Operating modes
---------------

Three operating modes share the functional constraints. The bench has a run
for each, and those runs give the activity for power.

- Search is the full load. The receiver runs without a break and all four
  hypotheses are enabled.
- Locked follows one hypothesis (``CTRL.LOCKED`` and ``LOCK_HYP``). The other
  lanes are gated and their memories disabled.
- Idle means that no pen is near. The host keeps ``CTRL.RUN`` and
  ``CTRL.AFE_RUN`` low, which stops the AFE and the datapath clocks. It wakes
  the receiver at the report rate of the panel, 120 Hz (every 8.33 ms), for a
  search scan of three burst periods.

Idle power is the mean over that schedule. The idle run of the bench
alternates scans with stopped periods. The power of each is measured in a
separate window, and the two are weighted by the time that each takes in
8.33 ms.

The requirements hold standard-cell power in idle to 15% and in locked mode to
45% of the full load.

Internal timing
---------------

The units meet at registered signals with fixed latencies. Cycle numbers below
count clk_core cycles, because all clocks of the datapath are gated copies of
it.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Signals
   * - FIFO pop
     - t
     - ``smp_valid`` (a single-cycle pulse, not high in two cycles in a row), ``smp_data``, ``smp_elec``, ``smp_restart``
   * - slot loop tags
     - t+1
     - ``tag_*``, registered from the sample of cycle t
   * - broadcast out
     - t+2
     - ``bc_valid`` high for one cycle, with ``bc_*`` of the same sample
   * - lane read issued
     - t+3
     - ``acc_rd_en`` and ``acc_rd_addr`` from the port A register of the lane, sampled by the memory at the end of the cycle
   * - read data captured
     - t+5
     - ``rd_q`` with the word, ``prod_i`` and ``prod_q`` with the products of the sample
   * - write issued
     - t+6
     - ``acc_wr_en``, ``acc_wr_addr`` and ``acc_wr_data``, written by the memory at the end of the cycle

``rd_q`` loads the read data of the memory on each edge of the lane clock.

A detector read requested with ``det_rd_en`` in cycle c loads the port A
register of the lane at the end of c. The memory samples it at the end of c+1,
and ``rd_q`` holds the word in c+3.

The detector does not request in a cycle in which ``bc_valid`` is high with
``bc_tip`` or ``bc_ring``, because the lane loads its port A register in that
cycle. The first detector read of the entries of a window comes four or more
cycles after the cycle in which ``bc_tip_last`` or ``bc_ring_last`` was high,
to let the last write of the window land.

The BIST drives ``bist_ren`` from a register in cycle c, and the memory samples
it at the end of c. The capture register at the memory pins (``rd_q`` of the
lanes, ``noise_rd_q`` and ``profile_rd_q`` of the detector) holds the word in
c+2.

Clock gate enables (``root_en``, ``hyp_gate_en``) are registered levels that
rise at least one cycle before the first edge that needs the clock. The
hypothesis enables of a burst change together with the tag of the sample that
opens the tip window, one cycle ahead of the first lane edge for that sample.

Pads and floorplan
------------------

The ring has 60 pads of 80 um. Of these, 40 carry signals, six are VDD and six
VSS core supplies, and four are IOVDD and four IOVSS. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The south row carries
the AFE bus in the ball order of the AFE. It is full and fixes the die.

.. list-table::
   :header-rows: 1

   * - Side
     - Count
     - Pads in order (south and north west to east, west and east south to north)
   * - South
     - 24
     - IOVDD, afe_gain[2:0], afe_run, afe_conv_clk, VDD, afe_data[11:6], afe_clk, VSS, afe_data[5:0], afe_frame, afe_valid, IOVSS
   * - West
     - 18
     - IOVSS, VSS, VDD, rst_n, osc_clk, test_mode, scan_en, scan_in[3:0], scan_out[3:0], VDD, VSS, IOVDD
   * - North
     - 12
     - IOVDD, VDD, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, bist_start, bist_done, bist_fail, VSS, IOVSS
   * - East
     - 6
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS

A bus runs from its most significant bit in the direction of its row.

Die and core
~~~~~~~~~~~~

The pad frame of the platform places a 70 um bond pad and a 70 um seal-ring
offset outside 180 um pad cells. The pad row therefore starts 320 um inside
the die edge. Twenty-four pads at an 82 um pitch (2 um of I/O filler between
neighbours) need 1,968 um, and the die is 1,968 + 2 x 320 = 2,608 um square.

The core is sized for 52% utilization, counted as standard cells and memories
over the core area. With scan flops throughout, the cells take 0.585 mm2 and
the six memories 0.781 mm2. The core is then sqrt(1.366 / 0.52) = 1,622 um
square. It is centred in the die, which leaves 173 um between the core and the
pad cells for the core ring and the pad connections. The die does not grow for
the core.

Memory placement
~~~~~~~~~~~~~~~~

The memories have all signal pins on one long edge, on Metal2, and block
Metal1 to Metal4. They are placed R0 or MX only, to keep their Metal4 supply
pins upright under the horizontal Metal5 straps. Each pin edge faces a logic
region. Channels between memories are at least 40 um.

The arrangement follows the data flow from the south pads to the north pads.
The four lane memories take the corners of the core with their pins towards
its middle. Positions are in core coordinates, with the origin at the
south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Memory
     - Orientation
     - Place (core coordinates, um)
   * - lanes 0 and 1
     - R0, pins down
     - north corners, y 1,402 to 1,622
   * - lanes 2 and 3
     - MX, pins up
     - south corners, y 0 to 220
   * - noise map
     - MX, pins up
     - x 278 to 1,062, y 541 to 732, standing on the south lane tiles
   * - profile
     - R0, pins down into the detector that writes it
     - east corner of the detector region, against the core edge and the lane 1 tile

The logic regions sit between them:

- Each lane tile fills the space in front of its memory, 313 um deep including
  its read strip.
- The 251 um gap between the south lane memories holds the AFE receiver and
  the clk_half registers, between the ``afe_data`` pads and ``afe_clk``. The
  ``afe_conv_clk``, ``afe_run`` and ``afe_gain`` pads lie 400 to 750 um west of
  it, in front of lane memory 2.
- The detector and the report FIFO, which the detector fills, take the core
  east of the west column, from the pins of the noise map up to the north lane
  tiles (y 756 to 1,081).
- The register file and the SPI target take the column above the detector,
  from y 1,081 up through the gap between the north lane memories to the core
  edge, under the SPI pads (242 by 541 um).
- The west column (x 0 to 274, y 537 to 1,085) holds the slot loop, the BIST
  and the clock and reset unit. It is next to the ``osc_clk`` pad, which keeps
  the root of the clock tree and the path from the BIST to the south memories
  short.

The profile memory stands in the east corner of the detector region, because
in the middle of the region it splits the logic of the detector (R15).

Logic spread
~~~~~~~~~~~~

We spread the logic over the whole core. The cells take about a third of the
area that the memories leave free.

The depth of the lane tiles and the width of the west column are set from the
cell areas at the floorplan, to fill the lane tiles, the detector and the
column alike. With the areas of the first synthesis, each region is 37% to 39%
full once the repair buffers join it (afe_rx 33%). Global placement runs at a
target density of 0.45, just above that fill, which leaves no large empty part
in any region.

Two areas carry no region and take the sample bus registers, the clock tree
and the repair buffers. These are the column above the receiver (251 by
320 um) and the strip east of the noise map (560 by 191 um). The sample bus to
lanes 0 and 1 and the detector nets to lanes 2 and 3 run round the east end of
the noise map through that strip.

The floorplan check measures the largest square in the placed core that holds
no logic cell outside the memories and their halos. It must stay under 300 um.

Each unit is kept in place by a placement region, and the capture registers of
the lane and noise memories by a separate strip at the memory pins. A cell
that the resizer leaves across the edge of a region is moved inside before
detailed placement, because the legalizer otherwise places the whole region
again from its corners (R09). A buffer that the resizer leaves on a memory
joins the nearest region.

Besides the west column, the always-on part of the clock tree reaches these
sinks:

- all memory clock pins
- the register file and SPI target in the north gap
- the synchronizers of the receiver in the south gap
- the host read port of the detector

This part switches for the whole idle period and is counted in the power
figures of the run records.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 is tied to the supply pads. TopMetal1
straps run vertically and TopMetal2 straps horizontally over the core. Metal5
straps run horizontally over the memories, across their Metal4 supply pins,
down to the Metal1 rails.

Static drop is held to 2% at 1.25 times full-load power, which is 1.6% at the
power of the workload.

Timing budgets
--------------

Memory read path
~~~~~~~~~~~~~~~~

The clock-to-``A_DOUT`` delay of the accumulator memory at the slow corner
(1.08 V, 125 C) is 6.56 ns into a light load and 6.70 ns into 0.06 pF. The
read path then adds these terms:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - clock to ``A_DOUT`` with the 5% late derate
     - 6.89 to 7.04
   * - test-mode gate
     - about 0.2
   * - setup of the scan flop at the memory pins
     - about 0.2
   * - clock uncertainty
     - 0.26
   * - left of the 8.68 ns period, before any credit from clock skew
     - about 1.0

For that reason each ``DOUT`` goes straight into a register at the pins, and
the memory clocks branch off the tree ahead of the root gate, each behind
only its own access gate. The capture registers then see the clock later than
the memory does.

Hold margins
~~~~~~~~~~~~

The flow repairs hold after the tree with 0.08 ns in hand at the slow and fast
corners, on parasitics estimated from global routing. Those estimates
overstate the wire delay of the clock tree, more on the long branches of the
root gate than on the delay cells of the balance. Short paths between the two
lose up to 0.19 ns once routed, and without further repair the fast corner
misses hold (R13).

We therefore give the routed database three more rounds of repair before
the GDS. Each round works on parasitics extracted as sign-off extracts them,
from one extraction with the capacitance scaled by 1.12, 1 and 0.88 for the
slow, typical and fast corners. Each keeps 0.03 ns of hold and 0.02 ns of
setup margin, places only the new cells and routes the touched nets again.

- The first round swaps chain ends far from their clock's mean arrival and
  brings the chain heads' clock to the mean clk_core arrival (section "Clock
  balance"). It repairs capacitance and slew on the data
  nets, and puts a buffer at each memory pin that the extraction shows over
  80% of its capacitance limit or 90% of its slew limit, since the memories'
  limits (64 fF, 0.5952 ns) are tighter than the cells' and repair_design sees
  only estimates there (R34). It also
  buffers each group of clock loads more than 250 um from their driver,
  because the sparse always-on registers leave leaf nets of up to 2 mm. Each
  of these buffers is the smallest that drives its group's estimated load
  within 0.13 ns of slew at the slow corner.
- The second round corrects the chain heads' clock again on the first
  round's extraction and repairs the hold that the clock buffers of the first
  round moved. Where the first round's extraction shows a setup miss, it repairs
  setup first (R31 left -0.055 ns without it).
- The third round resizes the buffers of heavy nets in place, gives the
  driver of every other signal net over a capacitance or slew limit on the
  second round's extraction the next size of its cell (from R39: in R38 a
  slice score flop drove 305 fF against 300 fF on every extraction, which no
  round took), and puts a delay cell in front of each endpoint still inside
  the hold margin.

Each mode and corner is then timed in a separate session.

Report latency
~~~~~~~~~~~~~~

With one-frame tip and ring windows, the detector RTL needs these cycles after
the last ring sample leaves the FIFO.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - rest of the tip pass
     - 139
     - 139
   * - winner select
     - 6
     - 145
   * - re-read of the tip entries of the winner
     - 136
     - 281
   * - tip centroids
     - 18
     - 299
   * - ring pass
     - 137
     - 436
   * - ring centroids and report
     - 18
     - 454
   * - noise update (after the report)
     - 267
     - 721

The report is written at cycle 454, which leaves 186 cycles of the latency
requirement in "Detector schedule and latency".

The next tip window opens no sooner than the 257th sample after the last
ring sample, 514 cycles after it (see "Burst timer and windows"), so the next
tip pass starts no earlier than 774 cycles after it (a one-frame tip window
and four cycles), 53 cycles after the noise update. The detector therefore serves one burst at
a time. At the 6 us gap of the specification (691 cycles) the next tip pass
starts 951 cycles after the last ring sample.

Sources and patches
-------------------

The RTL, bench and constraints of release 1.1 stay in ``rtl/``, ``tb/`` and
``constraints/`` as they are. Every later change is a patch in ``eco/``, and
``make eco-src`` applies them in name order to a copy in the build folder,
from which the flow, the bench, the project's checks and sign-off all work.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - 10, 50
     - a transfer that starts in reset, or that a reset cuts, is ignored
       until ``spi_cs_n`` rises, by a flag that its falling edge sets, with
       the bench part
   * - 20, 60
     - no memory access in the cycle before or after BIST_EN changes, with
       the bench part
   * - 30
     - constraints for the transfer flag
   * - 70, 80
     - a tracking step earlier held to the period's excess over its least
       value, with its bench part
   * - 71, 81
     - the detector slice's queue check skips a pass that BIST cuts, with its
       bench part
   * - 72
     - the report push and the report FIFO cleared by DP_RESET on the edge on
       which it asserts, on the ungated memory clock
   * - 73, 82
     - a tip window opens no sooner than 256 samples after the last ring
       sample of the burst before, and the invalid flag is kept from the last
       ring sample, with the bench part

Releases 1.2 and 1.2.1 applied patches 10 to 60 by a functional ECO on
release 1.1's routed database. From release 1.2.2 on the chip is a new run of
the patched sources, and the ECO's scripts are no longer part of the build
(README, section "Status").
