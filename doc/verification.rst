Verification
============

The chip is verified at its ports by one self-checking testbench of
``srx_chip`` (``tb/srx_tb.sv``), written from the interface document and the
plan. The bench plays AFE sample streams and SPI accesses that a Python
reference model (``model/``) has generated, and compares every report and the
final register state with the model's. Directed checks that need no model
(SPI protocol, reset values, interrupts, BIST) are written in the bench
itself.

Bench runs
----------

Each run is chosen with ``+test=NAME`` and reads its vectors from
``tests/cases/NAME/``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - sustained full-load search over many bursts with the shortest ring window (one frame), a six-frame tip window (one tip frame cannot tell the carriers apart) and the 6 us gap, a carrier hop, every report equal to the model's; prints ``FIGURE sample_throughput_permille`` and ``FIGURE report_latency_cycles``
   * - ``locked``
     - locked mode on one hypothesis, reports equal to the model's (power activity)
   * - ``idle``
     - the idle schedule with no pen (power activity): three search scans of three burst periods, each ended by a CTRL write that clears RUN and AFE_RUN after the host has read STATUS and BURST_COUNT, and woken by one that sets them again. The stops between scans are rows of register reads (2 and 13, about 22,000 core cycles for the second) that show nothing changing while the clocks are off. No report
   * - ``resets``
     - each reset alone in mid-traffic (``rst_n``, ``CTRL.DP_RESET``, ``CTRL.AFE_RESET``, an SPI transfer cut by ``spi_cs_n``), each followed by an access in the first cycle after the reset ends, the state that each reset clears or keeps, a ``PROFILE_DATA`` read while DP_RESET holds the detector, the burst timer restarting at the first marker, and a first burst that opens before NOISE_VALID
   * - ``host``
     - register reset values and access types, SPI read and write, W1C, interrupt, report FIFO overflow and drop counting, a report push and a ``REPORT_LO`` pop in one cycle, the clk_half domain in test mode
   * - ``frame_errors``
     - early marker at electrode 60, marker at count 1, early marker in a window's first frame, FIFO overflow; flags and counters
   * - ``modes``
     - search to locked and back in mid-burst, a hypothesis disabled during the tip pass, a carrier hop
   * - ``profile``
     - profile reads during a ring pass, the hold bit between snapshots, a read that meets a snapshot write, windows that open on the pen electrode for every hypothesis, an axis with no pen
   * - ``bist``
     - BIST from the pin and from the register, result bits, noise map initialised again afterwards, and a run in test mode, where every memory reads zero and must be reported failing
   * - ``acquire``
     - a pen whose bursts start outside the windows, acquisition steps and then tracking
   * - ``windows``
     - a two-frame ring window that opens 200 samples (RING_OFFSET) after a six-frame tip window, products that saturate at PRODUCT_SHIFT 1, and locked tracking at the largest loop gains (LOOP_GAIN 0xFFFF) with a pen that comes 250 samples late for three bursts, so that the correction passes its clamp in both directions. TIP_START and LOOP_STATE are read after every burst of the tracking part
   * - ``afe_stopped``
     - an AFE that keeps ``afe_clk`` running while ``CTRL.AFE_RUN`` is 0. Two bursts are received, then AFE_RUN is cleared with RUN left set, and 3,545 words follow with the pen's bursts, an early marker, a marker at count 1 and a marker with ``afe_valid`` low. STATUS, IRQ_STATUS, ERRORS, BURST_COUNT, TIP_START and LOOP_STATE are then read and must be unchanged. After AFE_RUN is set again, 45 words and a marker with ``afe_valid`` low come before the first marker, which must restart electrode 0 and the burst timer. The receiver was in step with the AFE before the stop, so a receiver that only held its count would take those words and count an early marker. Four bursts follow, with reports equal to the model's

Vector files
------------

All files are read with ``$readmemh``. Numbers are hexadecimal, one item per
line.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``setup.memh``
     - 40 bits ``{addr[7:0], data[31:0]}``: register writes before the stream, ending with address 0xFF
   * - ``stream.memh``
     - first line the word count N, then N lines of 16 bits ``{valid, frame, 2'b00, data[11:0]}``
   * - ``events.memh``
     - 80 bits ``{index[23:0], op[7:0], addr[7:0], 8'h00, data[31:0]}``, in index order, ending with op 0xFF
   * - ``reports.memh``
     - first line the report count M, then M lines of 64 bits, in order
   * - ``final.memh``
     - 72 bits ``{addr[7:0], mask[31:0], data[31:0]}``: registers read at the end and compared under the mask, ending with address 0xFF

The AFE model in the bench sends the stream words in order, one per
``afe_clk`` cycle, only while ``afe_run`` is high, and sends ``afe_valid`` low
otherwise. ``afe_clk`` is ``afe_conv_clk`` delayed by 3.3 ns, so the two have
the same frequency and an unknown phase to the core.

The AFE stops in every run, idle included. It takes ``afe_run`` on each rising
edge of ``afe_conv_clk``, and from the first edge at which it sees the pin low
until it sees it high again, ``afe_clk`` is held low. Low is the level the
delayed clock has at that edge, because the delay is shorter than half a
period, so stopping and restarting make no short pulse. A word is only driven
while ``afe_run`` is high, so the word left on the pins when the clock stops is
always one with ``afe_valid`` low. After a restart the first eight words carry
``afe_valid`` low while the AFE's pipeline fills. This also gives the receiver
eight clocks to come out of its reset or clock gate before the first stream
word, which is often a marker. Op 0x07 switches the clock to free-running, and
the stream words are then sent whatever ``afe_run`` does.

An event is carried out before stream word ``index`` is sent. Its op:

.. list-table::
   :header-rows: 1

   * - Op
     - Action
   * - 0x00
     - register write of ``data`` to ``addr``, with the stream paused until the write has taken effect
   * - 0x80
     - the same write while the stream goes on; the model only uses it where the exact word at which it lands does not matter
   * - 0x01
     - stop reading reports (the FIFO then fills and drops)
   * - 0x02
     - resume reading reports
   * - 0x03
     - pulse ``rst_n`` low for 20 core cycles while the stream goes on, then write ``setup.memh`` again with the stream paused
   * - 0x04
     - read register ``addr`` and compare it with ``data``, stream paused
   * - 0x05
     - pulse ``bist_start``, wait for ``bist_done`` and then for STATUS.NOISE_VALID, stream paused
   * - 0x06
     - latency mark: word ``index`` is the last sample of a ring window; the bench counts core cycles from sending it to ``irq_n`` falling, with reports read promptly before it
   * - 0x07
     - with ``data`` 1 the AFE keeps ``afe_clk`` running and sends the stream whether or not ``afe_run`` is high, with ``data`` 0 it stops again with ``afe_run``; stream paused

The model treats every paused event as landing exactly between two stream
words. The bench waits over 1000 core cycles before a paused event, so the
model also takes the noise map initialisation to have finished by then. When
reading, the bench reads ``REPORT_HI`` and then ``REPORT_LO`` whenever
``irq_n`` is low, and compares each report with the next line of
``reports.memh``. ``report_latency_cycles`` is the largest latency over the
marks. ``sample_throughput_permille`` is 1000 times the words that the chip
accepted (sent less ``ERRORS.OVERFLOW``) over the words sent.

Power windows
-------------

The power check (``scripts/power_ratios.py``) runs the bench on the final
netlist and records the activity of one window per simulation. The windows are
found from the bench's word counter and from pins, so the bench needs no hook.

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - Opens
     - Closes
   * - full load
     - ``workload``
     - stream word 2048
     - last stream word
   * - locked
     - ``locked``
     - stream word 2048
     - last stream word
   * - scan
     - ``idle``
     - second rise of ``afe_run``
     - next fall of ``afe_run``
   * - stopped
     - ``idle``
     - 32 core cycles after ``spi_cs_n`` ends the tenth read of the stop after the second scan
     - 960 core cycles later

Idle power is the mean over one wake-up period of the plan (section
"Operating modes"), with the scan power taken for the scan's length in the
simulation and the stopped power for the rest of the period. The first scan is
not used because it also initialises the noise map. The scan window starts
after the wake-up write has taken effect and ends with the stop write, so it
holds the host's reads after the scan and the bench's pauses before each
access. This makes it longer than a host would need, which errs on the high
side. The scans also differ in length with the burst timer's position at the
wake-up (the third takes 141 us against 121 us for the second), which moves
idle power by about 1%.

The stopped window must see no stream word and no edge of ``spi_cs_n`` or
``afe_run``, otherwise the check fails. Only free-running clocks toggle there,
so a short window is enough. Windows after the third and the twelfth read, and
in the stop after the first scan, give the same power within 0.1%.

The bench's AFE holds ``afe_clk`` low in the stops, so the stopped window's
activity file has no ``afe_clk`` edge. The power tool still takes the activity
of every pin of an ungated clock network from the constraints, so ``clk_afe``
and ``clk_spi`` count at their full rates in every window, and stopping the
clock did not move the figures. On the R13 netlist the stopped window gives
4.238 mW against 4.241 mW with the clock running, and idle stays at 17.9%.
With ``clk_afe`` deleted from the constraints for the stopped window, so that
its pins take their activity from the simulation, the stopped power falls to
4.051 mW and idle to 17.1%. With ``clk_spi`` deleted as well, they are
3.995 mW and 16.9%.

Project checks
--------------

These checks cover what sign-off does not measure. Each one was seen to fail
on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail on
   * - ``make scan-shift``
     - traces the four chains in the final netlist from ``scan_in`` to ``scan_out`` and shifts a random pattern through all of them in Icarus, with test_mode and scan_en high, ``rst_n`` high and ``spi_cs_n`` low
     - a cut link, two swapped links, scan_en tied low and a lockup latch that never opens (``make scan-faults`` plants all four and requires each to fail)
   * - ``make power-ratios``
     - gate-level activity of the ``workload``, ``locked`` and ``idle`` runs on the final netlist, standard-cell power in OpenROAD with the extracted parasitics, idle over the schedule of the plan
     - swapped runs, bars below the figures, stopped windows that meet a register access
   * - ``make clock-tree``
     - clock arrival at registers and memory clock pins, one corner a session, with the spread of the middle 98% of registers and the earliest and latest registers of clk_core
     - a missing database, an SDC without clk_half
   * - ``make utilization``
     - cells and memories over the core on the placed database
     - an empty database
   * - ``make route-layers``
     - every routed segment of every signal net in the DEF is on Metal1 to Metal5
     - a segment moved to TopMetal1, a missing DEF
   * - CI floorplan check
     - die, core, utilization, macros, pads, routing layers, power grid, the largest square of the core with no logic cell (at most 300 um), and the four chains traced in the placed database, through the buffers that repair puts on long chain nets
     - a placed database without stitched chains; R13's placement, whose empty square is 430 um
   * - ``make shift-exceptions``
     - the pins of every hold false path in the CROSSINGS section of the shift SDC, each shown to be deselected with only test_mode and scan_en set
     - the SCE pin of one SPI request register or of one receiver clock gate moved to a functional net, the exceptions in ``tests/cases/shift_exceptions/crossings.sdc`` (a lockup latch, a name that matches nothing, a false path through a pin), a missing netlist or Liberty file

The hold false paths of the shift SDC lie inside one clock, so each one needs
a proof. ``make shift-exceptions`` reads the final netlist into OpenSTA with
the cells' Liberty files, lets the timer expand each exception's ``get_pins``
list exactly as the SDC writes it, and sets case analysis on test_mode and
scan_en alone. Every matched pin must be the D pin of a scan flop or the GATE
pin of a clock gate (``sg13g2_slgcp_1``), and the constant propagation must
hold that cell's SCE at 1 through the buffer trees. A scan flop then loads SCD,
and the clock gate passes CLK whatever GATE does. Any other cell, an SCE that
is not 1, a list that matches nothing or a command the check does not read
fails it. The ``-from`` clock is not used, so the proof covers every path to
the pin.

On the R13 netlist (9f7a314) the first version of the receiver's exception
matched 219 pins, of which 213 were proven (200 scan flop D pins and 13 clock
gate GATE pins). The other six were the D inputs of five ``nor4`` gates and of
the lockup latch after ``afe_gain[0]``. The gates are no timing endpoints, but
the latch is one, and a chain stitched otherwise could have lost its shift hold
check to the exception. The receiver's pattern now names the flops only
(``u_core.u_afe_rx.*$_*_/D``), and on the same netlist all 272 pins of the
three exceptions are proven. OpenROAD expands the three patterns on the routed
database to the same pins as OpenSTA on the netlist.

Reference model
---------------

``model/srx_model.py`` follows the plan's "Signal processing" and "Sample
pipeline" sections sample by sample. ``model/gen_cases.py`` builds the pen
signals and the scenarios and writes the bench's cases in ``tests/cases/``,
each with a first comment line that says so. The bad exceptions of the
shift-exception check (``tests/cases/shift_exceptions``) are written by hand. ``model/test_model.py``
checks the model's parts against values worked out by hand.

The pen carriers are 37.5, 87.5, 137.5 and 187.5 kHz, one for each
hypothesis. Four carriers cannot all be orthogonal over a six-frame tip
window, so they are spread evenly over the band, which keeps the response of
a neighbouring hypothesis below three quarters of the matching one.

Results and open items
----------------------

Every one of the twelve runs passes under ``signoff run --only bench`` on the
RTL of 39b0b96 (16 s of simulation together, none over 3.5 s), with ``FIGURE
sample_throughput_permille 1000`` and ``FIGURE report_latency_cycles 463``.
The latency is counted from driving the last ring word on the AFE pins, so it
includes about six cycles of input capture and FIFO crossing on top of what
the interface document bounds. The ``afe_stopped`` run failed on the RTL
before the receiver's clock gate (7f3bf47), which still took AFE words while
``CTRL.AFE_RUN`` was 0: the words sent in the stop opened bursts and gave
reports.

Coverage
~~~~~~~~

``make function`` also measures line and branch coverage of the RTL over all
runs. The twelve runs reach 99.8% of the lines (1763 of 1767) and 99.5% of the
branches (1034 of 1039), against bars of 90%. No run reaches these five places:

.. list-table::
   :header-rows: 1

   * - Place
     - Why no run reaches it
   * - ``detector``: default of the step decoder
     - ten step codes in four bits, and none of the other six is ever loaded
   * - ``detector``: a burst abandoned when the next one ends its tip window
     - windows never overlap, and with the 6 us gap the detector has finished a burst before the next tip window ends
   * - ``detector``: position clamped at 0
     - the fraction is negative only when the left neighbour is larger than the right one, which cannot happen at an axis's first electrode because its left neighbour counts as 0
   * - ``detector``: a profile read answered with zero because BIST started within three cycles of the request
     - the documents do not say which of the two goes first, so no run depends on it
   * - ``slot_loop``: integrator clamp
     - about 259 tracking bursts at full gain, beyond the bench's budget (the same place as the surviving mutant below)

The mutant check catches 28 of 30 mutants over all modules and 17 of 20 in
control logic. Five survivors are left, none of which shows at the ports within
the bench's budget:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - ``slot_loop``: constant inverted in the negate select of the Q sums
     - negating both Q sums leaves the loop error unchanged, because the magnitude takes the absolute value of Q
   * - ``srx_core``: root clock-gate enable stuck at 1
     - the root gate held open costs only power, which the power-ratio check on the routed chip measures
   * - ``corr_lane``: ``acc_wr_en`` without reset
     - its input is cleared during reset, so it is known one cycle after reset begins
   * - ``slot_loop``: integrator clamp test stuck at 1
     - the clamp needs about 259 bursts at full gain to reach, beyond the bench's budget
   * - ``slot_loop``: the early pipe's term of the sample pipes' load enable inverted
     - the enable is the OR of six pulse flags, and no run shows a difference at the ports; why no cycle depends on this term alone is not worked out yet

Points the documents leave open, which no run depends on: HOLD_ACTIVE after
``CTRL.DP_RESET`` with PROFILE_HOLD set, a LOCK_HYP of 4 or more, the
``LOOP_STATE`` error of a burst overlapped by BIST, the value and address
increment of a ``PROFILE_DATA`` read while DP_RESET is held, how many AFE
words after a change of ``CTRL.AFE_RUN`` still fall on the old side of it,
and a change of AFE_RUN inside a burst. The ``resets`` run
only checks that the SPI target goes on answering after that read. A FIFO
overflow cannot be made with the vector events, so only the bench's own check
in ``frame_errors`` covers it.

The memories' datasheet forbids an access in the cycle before and the cycle
after BIST_EN changes. A BIST run started in mid-window can break that rule,
because the lanes then access their memories in every cycle. Every BIST run
overwrites the memories and bursts that overlap it have no winner, but a first
or last BIST access that the memory corrupts could still report a false fail.
The memory models do not check the rule, so no run shows it, and the RTL is
not changed for it (design review, row 23).
