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
otherwise. ``afe_clk`` is ``afe_conv_clk`` delayed by a fixed time, so the two
have the same frequency and an unknown phase to the core.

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
wake-up (the third takes 140 us against 120 us for the second), which moves
idle power by about 1%.

The stopped window must see no stream word and no edge of ``spi_cs_n`` or
``afe_run``, otherwise the check fails. Only free-running clocks toggle there,
so a short window is enough. Windows after the third and the twelfth read, and
in the stop after the first scan, give the same power within 0.1%.

The bench's AFE returns ``afe_clk`` while ``afe_run`` is low, because the
interface document does not say that the AFE stops its return clock, and the
bench waits for an ``afe_clk`` edge before each paused access. The power tool
takes the activity of an ungated clock network from the constraints in any
case, so ``clk_afe`` and ``clk_spi`` count at their full rates in every
window. Taken as stopped in the stopped window, the two would lower the
stopped power by about 6% on the first routed chip.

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
     - die, core, utilization, macros, pads, routing layers, power grid, and the four chains traced in the placed database
     - a placed database without stitched chains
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

Every one of the eleven runs passes under ``signoff run --only bench`` (12 s
of simulation together, none over 3 s), with ``FIGURE
sample_throughput_permille 1000`` and ``FIGURE report_latency_cycles 463``.
The latency is counted from driving the last ring word on the AFE pins, so it
includes about six cycles of input capture and FIFO crossing on top of what
the interface document bounds.

Coverage
~~~~~~~~

``make function`` also measures line and branch coverage of the RTL over all
runs. The eleven runs reach 99.5% of the lines (1761 of 1769) and 99.4% of the
branches (984 of 990), against bars of 90%. Before the ``windows`` run and the
``PROFILE_DATA`` read in ``resets`` were added, the figures were 98.9% and
98.7%, and the ring offset, product saturation, the correction clamp and the
timeout that answers a profile read while the detector is held in reset were
never reached. No run reaches these six places:

.. list-table::
   :header-rows: 1

   * - Place
     - Why no run reaches it
   * - ``afe_rx``: write side held while the read side is in reset
     - ``afe_clk`` stops with ``afe_conv_clk`` during a chip reset, and DP_RESET releases both sides in the same cycle, so the write side never leaves reset first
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

The mutant check catches 27 of 30 mutants over all modules and 17 of 20 in
control logic. Six survivors are left, none of which shows at the ports within
the bench's budget:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - ``slot_loop``: constant inverted in the negate select of the Q sums
     - negating both Q sums leaves the loop error unchanged, because the magnitude takes the absolute value of Q
   * - ``mbist``: ``busy`` stuck at 1 in the drain counter
     - the end of a BIST run moves by at most three cycles
   * - ``srx_core``: root clock-gate enable stuck at 1
     - the root gate held open costs only power; the power ratios are to be checked on the routed chip
   * - ``corr_lane``: ``acc_wr_en`` without reset
     - its input is cleared during reset, so it is known one cycle after reset begins
   * - ``slot_loop``: ``add_i`` without reset
     - the same: its input is cleared during reset
   * - ``slot_loop``: integrator clamp test stuck at 1
     - the clamp needs about 259 bursts at full gain to reach, beyond the bench's budget

Points the documents leave open, which no run depends on: HOLD_ACTIVE after
``CTRL.DP_RESET`` with PROFILE_HOLD set, a LOCK_HYP of 4 or more, the
``LOOP_STATE`` error of a burst overlapped by BIST, and the value and address
increment of a ``PROFILE_DATA`` read while DP_RESET is held. The ``resets`` run
only checks that the SPI target goes on answering after that read. A FIFO
overflow cannot be made with the vector events, so only the bench's own check
in ``frame_errors`` covers it.
