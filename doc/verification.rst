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
     - each reset alone in mid-traffic (``rst_n``, ``CTRL.DP_RESET``, ``CTRL.AFE_RESET``, an SPI transfer cut by ``spi_cs_n``), each followed by an access in the first cycle after the reset ends, the state that each reset clears or keeps, the burst timer restarting at the first marker, and a first burst that opens before NOISE_VALID. PROFILE_HOLD is set while DP_RESET is held: HOLD_ACTIVE reads 0 until the release and 1 from then on, the first burst with a winner writes no snapshot, and the snapshot from before the reset is read back. ``PROFILE_DATA`` reads while DP_RESET is held return 0 and leave ``PROFILE_ADDR``
   * - ``host``
     - register reset values and access types, SPI read and write, W1C, interrupt, report FIFO overflow and drop counting, a report push and a ``REPORT_LO`` pop in one cycle, the clk_half domain in test mode
   * - ``frame_errors``
     - early marker at electrode 60, marker at count 1, early marker in a window's first frame, FIFO overflow; flags and counters
   * - ``modes``
     - search to locked and back in mid-burst, a hypothesis disabled during the tip pass, a carrier hop, and one burst locked to LOCK_HYP 5, which has no winner, an error of 0 and the acquisition step
   * - ``profile``
     - profile reads during a ring pass, the hold bit between snapshots, a read that meets a snapshot write, windows that open on the pen electrode for every hypothesis, an axis with no pen
   * - ``bist``
     - BIST from the pin and from the register, result bits, noise map initialised again afterwards, and a run in test mode, where every memory reads zero and must be reported failing. Every run from the pin must end exactly 5,126 cycles after the edge that first samples ``bist_start``, and every run from the register 5,126 to 5,133 cycles after the 40th SCLK edge of the write. ``LOOP_STATE`` is read after the burst that BIST overlaps, whose error must be that of its tip window. Last, BIST starts across the detector passes (section "Faults after release 1.2.1")
   * - ``acquire``
     - a pen whose bursts start outside the windows, acquisition steps and then tracking
   * - ``windows``
     - a two-frame ring window that opens 200 samples (RING_OFFSET) after a six-frame tip window, products that saturate at PRODUCT_SHIFT 1, and locked tracking at the largest loop gains (LOOP_GAIN 0xFFFF) with a pen that comes 250 samples late for three bursts, so that the correction passes its clamp in both directions. TIP_START and LOOP_STATE are read after every burst of the tracking part. In its second burst each early sample of the loop electrode is followed by an invalid word, and the sample after it by three. Then a receiver FIFO overflow (op 0x08) in the second ring frame of one burst, which must carry INVALID, and a restart of the timer with RUN. Then a directed part drives the integrator into its clamp (below), and a window-spacing part at and above the least period (section "Faults after release 1.2.1")
   * - ``afe_stopped``
     - an AFE that keeps ``afe_clk`` running while ``CTRL.AFE_RUN`` is 0. Two bursts are received, then AFE_RUN is cleared with RUN left set, and 3,545 words follow with the pen's bursts, an early marker, a marker at count 1 and a marker with ``afe_valid`` low. STATUS, IRQ_STATUS, ERRORS, BURST_COUNT, TIP_START and LOOP_STATE are then read and must be unchanged. After AFE_RUN is set again, 45 words and a marker with ``afe_valid`` low come before the first marker, which must restart electrode 0 and the burst timer. The receiver was in step with the AFE before the stop, so a receiver that only held its count would take those words and count an early marker. Four bursts follow, with reports equal to the model's

The integrator clamp lies about 260 tracking bursts away at the largest
gains, so ``windows`` ends with a directed part for it. The pen is present in
the first frame of a two-frame tip window only, the NCO steps are 0 and
LOOP_GAIN is 0xFFFF. Every tracking burst then has an error of 127, adds
32,385 to the integrator and moves the window 127 samples earlier, and the
pen's bursts come 127 words earlier as well, so the error stays at 127.
BURST_PERIOD is 864, which keeps the 6 us gap after the ring window at the
shortened spacing of 737 samples. LOOP_STATE, TIP_START and STATUS are read
after bursts 1, 259, 260 and 261, and the integrator must read 32,385,
8,387,715 and then 0x7FFFFF twice. The part sends about 193,000 words and
takes about 5 s of the run. A first try with a period of 640, which left only
129 samples after the ring window, lost the winner of some bursts and failed.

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
   * - 0x08
     - the next ``data[15:0]`` words are sent one per core cycle, from ``osc_clk`` delayed by 3.3 ns, so that the receiver FIFO overflows. The bench reads ``ERRORS`` before and after and requires OVERFLOW to have counted ``data[23:16]`` to ``data[31:24]`` words, FRAME to be unchanged and IRQ OVERFLOW to be set; stream paused before and after

The model treats every paused event as landing exactly between two stream
words. Which words a fast run (op 0x08) drops is not specified. The receiver
takes at most one word every second cycle and its FIFO holds eight, so of N
words sent in N cycles it drops from N/2 - 12 to N/2, the margin covering the
capture register and the pointer crossing. The model drops the last words of
the run, refuses a case whose outcome depends on the choice (a marker in the
run, a window sample with data before the next marker, a window that opens
before RUN restarts the timer, a read of ``ERRORS``), gives the burst the latest
end that the range allows, and masks OVERFLOW in ``final.memh``. In
``windows`` the RTL drops 10 of 32 words.

The bench waits over 1000 core cycles before a paused event, so the model also
takes the noise map initialisation to have finished by then. When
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
   * - ``make clock-stop``
     - runs ``idle`` on the RTL bench in Verilator and counts rising edges of the root-gated datapath clock in the second search scan (must be some) and in the stop after it (must be none); also in ``make ci``
     - its own second run, with the root gate's enable held at 1 from reset, which gives 960 edges in the stop; the check fails when that run gives none
   * - ``make control-gate-proof``
     - reads the detector of 9ab8dc4, the last commit without the control gate, and the current one into Yosys, turns the gate into a load enable of every flop on ``clk_control`` and proves both equivalent with ``equiv_simple`` and ``equiv_induct`` from any state in which their registers agree; it runs in ``make signoff`` and not in CI, because it reads the base commit from the clone's history
     - the enable without its ``tip_age`` term (2 unproven bits) or without the divider term (56), a base commit that does not exist, ``PDK_ROOT`` unset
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
RTL of 7a8e0db (17.5 s of simulation together, ``windows`` the longest at
about 6 s because of its clamp part), with ``FIGURE
sample_throughput_permille 1000`` and ``FIGURE report_latency_cycles 463``.
The latency is counted from driving the last ring word on the AFE pins, so it
includes about six cycles of input capture and FIFO crossing on top of what
the interface document bounds. The ``afe_stopped`` run failed on the RTL
before the receiver's clock gate (7f3bf47), which still took AFE words while
``CTRL.AFE_RUN`` was 0: the words sent in the stop opened bursts and gave
reports.

The checks added with the clamp part, the fast run and the settled points were
each seen to fail on a bad input. The RTL faults were put into a copy of the
RTL outside the repository and the bench built on it, and the model faults
into a copy of the model whose vectors were played on the RTL:

- a BIST drain of two cycles instead of three: the pin runs of ``bist`` end
  after 5,125 cycles against 5,126, which the earlier comparison of runs with
  each other, within 16 cycles, let pass;
- the overflow left out of the slot loop's burst error: the overflowed burst's
  report in ``windows`` comes without INVALID;
- the integrator clamp test stuck at 1: LOOP_STATE reads 0x807B047F after
  burst 260 of the clamp part;
- the early pipe's load term inverted: TIP_START after the burst with gaps in
  ``windows`` reads 0xB3 against 0x99;
- in the model, HOLD_ACTIVE shown while DP_RESET is held, a ``PROFILE_DATA``
  read under DP_RESET that returns the memory and increments the address,
  LOCK_HYP taken modulo 4, an error of 0 for a burst that BIST overlaps, and a
  drop range of 1 to 8 words for the fast run: ``resets``, ``resets``,
  ``modes``, ``bist`` and ``windows`` fail in turn.

Coverage
~~~~~~~~

``make function`` also measures line and branch coverage of the RTL over all
runs. The twelve runs reach 99.8% of the lines (1768 of 1772) and 99.6% of the
branches (1038 of 1042), against bars of 90%. The integrator clamp is now
reached. No run reaches these four places:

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

Mutants
~~~~~~~

On the RTL with the memory clock gates (R31), the mutant check catches 29 of
30 mutants over all modules and 19 of 20 in control logic, against 28 of 30
and 19 of 20 on the RTL of R16 to R30. The draw depends on the RTL, so the
root clock-gate enable is no longer drawn, and two mutants of the memory gate
enables are drawn and caught (BIST enable stuck at 0 in the noise memory's
enable by ``bist``, the profile memory's access enable inverted by
``locked``). Sign-off replaces three more as proved equivalent (the drain
counter below, a hold of the profile port's BIST pipe and the sample capture
enable), and two survivors are left. On the RTL with the detector control gate
the draw gives 29 of 30 and 18 of 20. The new survivor is a term of the
control gate's enable, which only changes power (below).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``slot_loop``: integrator clamp test stuck at 1
     - caught by the clamp part of ``windows``
   * - ``slot_loop``: the early pipe's term of the sample pipes' load enable inverted
     - caught by ``windows``, through the gaps round the loop electrode's early samples
   * - ``slot_loop``: constant inverted in the negate select of the Q sums
     - survives, equivalent (proof below)
   * - ``srx_core``: root clock-gate enable stuck at 1
     - survived in sign-off's mutant check up to R30, changes power only (argument below); caught by the project's clock-stop check
   * - ``divider``: the ``steps_left`` term of ``active`` inverted
     - survives, changes power only; caught by the control-gate proof (56 unproven bits)
   * - ``corr_lane``: ``acc_wr_en`` without reset
     - survives, shows only in words that the documents leave undefined (argument below)
   * - ``mbist``: ``busy`` stuck at 1 in the drain counter
     - replaced by sign-off as proved, and the run length it would have moved is now checked exactly

The early pipe survived because its term rarely decides. The sample pipes load
while a sample arrives (``smp_valid``), while a tip or ring tag is set or while a
pulse is in the early, late or end pipe. A steady stream brings a sample every
second cycle and the tag in the cycle between, so the early pipe's own term
never decides, and the inverted term only makes the pipes load when no early
pulse is in flight, which loads the same zeros. A gap shows the fault only
when it follows the next sample too. An early sample of the loop electrode
with one missing word after it is shifted twice and then waits. The following
sample and its tag shift it twice more, a second gap stops it again, and it
reaches the end of the pipe only with the sample after that. By then the lane's product
register holds the following sample's product, so the early sum takes the
neighbouring electrode's product and the error changes. ``windows`` now sends
such gaps in one tracking burst.

The negate select is equivalent. In the cycle after the I half of a product is
added, the shared adder adds its Q half to the early or late Q sum, and the
mutant subtracts it instead. The four sums start at zero with each tip window,
because the last error step loads the idle adder's zero into them, and the Q
sums take no other input until the error sequence. Under the mutant each Q sum
is therefore the negation of the correct one modulo 2^24, wraps included. The
first error steps replace each sum by its absolute value, negating it when bit
23 is set, and the 24-bit absolute value of x and of -x modulo 2^24 are the
same bits for every x, 0x800000 included. Nothing reads the Q sums before those
steps except the sign that selects the negation, so from the absolute-value
steps on both designs hold the same state, and ``LOOP_STATE``, the correction
and ``TIP_START`` agree in every cycle. Sign-off's proof does not finish on
the whole chip within its time limit, which is why it stays listed.

The root clock gate's enable is the OR of receiver activity (which lingers
eight cycles after the last pop), an open burst, the detector's busy flag,
BIST and a noise map that is not yet initialised. Every register behind the
gate either has a load enable of its own or takes a value that changes only
while one of those terms is set (the broadcast's valid and bank, the
detector's ring flag), so a gate held open makes those registers load the
values they already hold, and only power changes. Sign-off's bench check
cannot show it, because the datapath clock is not at a port and that check
does not let the bench reach inside the design. The project's clock-stop
check (``make clock-stop``, ``scripts/clock_stop.py``, also in ``make ci``)
does: it wraps the RTL bench, runs the ``idle`` case and counts the rising
edges of ``u_core.clk_dp`` in two windows, the second search scan and the
stop after it, from 32 cycles after the tenth host read for 960 cycles (the
window in which the power-ratio check measures stopped power, where no pin
moves). The scan must have edges and the stop none. A second run holds
``root_en`` at 1 from reset, which is this mutant, and must give edges in the
stop. On the RTL, unchanged since R16, the scan window had 9,082 edges and the stop
none; with the enable held at 1 the stop had 960, one each cycle. The check
does not cover RUN low: the gate is open by design while RUN is low and the
AFE runs, because the receiver's words keep it active.

The detector control gate behaves the same way. Its enable held at 1 changes
power only, and no check looks for it yet. The opposite fault, an enable that
misses a register's change, is what the control-gate proof rules out. The
divider's ``active`` with its ``steps_left`` term inverted is both. It opens
the gate whenever the divider is idle, and it drops the divider's own term
while the divider counts. The divider only counts in a centroid step or after
BIST has cut one short, and the ``centroid_step`` and ``bist_busy`` terms then
hold the gate open, so no run can see it. The proof starts from any state and
fails on it.

``acc_wr_en`` without reset keeps its value through a reset. The lane clocks
stop with the reset, so a reset that meets a write in flight leaves the enable
high, and the accumulator memory, whose clock gate stays open while the
enable is high, takes that one write and repeats it unchanged until the
lane's clock next runs, whose first edge clears the enable. BIST opens every lane clock, and owns port B while it
runs. The word written is a sum from the burst that the reset abandoned. Every
window writes each electrode's word with a product-only write before the
detector reads it, except electrodes that an early marker makes the window
skip, whose contents the documents leave undefined (those reports are
compared under a mask). With the reset in place the same write lands or not
depending on where in the cycle the reset falls. No output that the documents
define can show the difference, so no run tests it.

The drain counter's term ``busy & ~running`` lies inside the branch taken only
while ``busy`` is 1, so ``busy`` stuck at 1 there changes nothing, and sign-off
proves it. Its place is now also covered by the exact run length of the
interface document.

Points the documents leave open, which no run depends on: how many AFE words
after a change of ``CTRL.AFE_RUN`` still fall on the old side of it, and a
change of AFE_RUN inside a burst. HOLD_ACTIVE after ``CTRL.DP_RESET`` with
PROFILE_HOLD set, a LOCK_HYP of 4 or more, the ``LOOP_STATE`` error of a burst
that BIST overlaps and a ``PROFILE_DATA`` read while DP_RESET is held are now
given in the interface document and checked in ``resets``, ``modes`` and
``bist``. A receiver FIFO overflow is made with op 0x08 in ``windows``, next to
the bench's own check at twice the word rate in ``frame_errors``.

Three weaknesses were found by reading the RTL and the constraints. In
release 1.1 no bench run showed any of them, and release 1.2 fixes the
second:

- The RTL uses ``WINDOW`` as it stands and does not sample it when the tip
  window opens, as the plan first said. The model refuses a ``WINDOW`` write
  inside a burst, so no run makes one. The plan and the interface document now
  give the RTL's behaviour, and the host writes ``WINDOW`` while RUN is low or
  between bursts.
- An SPI transfer that begins while ``rst_n`` is low and runs past its rise
  is decoded from the first SCLK edge after the release, with a shifted
  header. A read of CTRL whose first edge came in reset became a write of 0
  to HYP_ENABLE in a simulation of copies of the SPI target (design review,
  row 29). Release 1.2 ignores such a transfer to its end, and its bench
  run ``resets`` has the cases (section "Release 1.2").
- Many outcomes under "Where requests meet" in the interface document are read
  from the RTL and not exercised by a run. The integration notes list them
  under "Open items".

The exact BIST run length failed on the final netlist in test mode (gate-level
``bist`` run on R17's netlist with this bench, every seed): ``bist_done`` rose
3,078 cycles after the sampling edge instead of 5,126. Synthesis puts the BIST
address register behind an inferred clock gate whose enable holds the address
for the first operation at each address. The flow joined every inferred gate's
test enable to ``test_mode``, so in test mode the address moved on every edge,
each of March elements 1 to 4 took 512 cycles instead of 1,024, and the
netlist read even and wrote odd addresses. The RTL passed, because it does not
model the inferred gates, and the RTL and the netlist agreed cycle for cycle
up to the first held address. Since ac80f23 the inferred gates take their test
enable from ``scan_en``. On the netlists of R21 and of the release run (R24) the
``bist`` run passes at gate level with the exact length, and so do the other
eleven runs, the scan shift through the four chains and the equivalence
check.

Each memory's clock gate opens for the cycles in which the memory's own
access enables or the BIST enable are high. The memory models act on a clock
edge only when the access enable is high, as the datasheet describes the
macros, so the gate removes edges on which the memory does nothing, and every
run passes with it on the RTL (R31). The gate-level runs on a netlist with
the gates follow with the next whole run.

The host gate opens in every cycle in which a register behind it can load,
and while the core or datapath reset is held. A first version without the
reset term failed all twelve bench runs on the RTL (HYP_ENABLE read 0x0
against 0xF, and the report FIFO filled and dropped reports). The bench
holds ``rst_n`` low from time zero, so an asynchronous reset has no falling
edge to act on, and a register takes its reset value only at its first clock
edge. Behind a shut gate that edge never came. In silicon the reset acts
without a clock, so the term costs nothing but a few edges in reset. With
it every run passes (R32 probe), and so do the four-state reset check, the
clock-stop check and the gated share (97.5%). The mutant check catches 29 of
30 and 19 of 20 on this RTL, with the same two survivors.

The memories' datasheet forbids an access in the cycle before and the cycle
after BIST_EN changes. A BIST run started in mid-window can break that rule,
because the lanes then access their memories in every cycle. Every BIST run
overwrites the memories and bursts that overlap it have no winner, but a first
or last BIST access that the memory corrupts could still report a false fail.
The memory models of release 1.1 do not check the rule, so no run shows it
there. Release 1.2 keeps idle edges around every change of BIST_EN and holds
the functional enables low at the pins for the whole run, and its bench runs
on models that corrupt such an access (design review, row 23, and section
"Release 1.2").

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed database of release 1.1. The
RTL, bench and constraint changes are patches in ``eco/``, which
``make eco-src`` applies to a copy, and the ECO's sign-off configuration
points its design file at that copy. The bench's new cases went into the
existing runs ``resets`` and ``bist``, because the bench already has twelve
runs.

Models of the three memories replace the kit's in the ECO's configuration.
They behave as the kit's models and, on an access at the edge before, the edge
of or the edge after a change of BIST_EN at the memory's own clock pin, they
store or return the word inverted and print a line that starts with
``SRAM GUARD``. An assertion in the RTL would not do, because the mutants and
the netlist runs leave assertions out.

Each new case was run once on the release 1.1 RTL with the patched bench and
models, and on the patched RTL. The cases that can fail on release 1.1 do,
and all pass on release 1.2:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Release 1.1
   * - ``resets``
     - ``PROFILE_DATA`` read whose ``spi_cs_n`` falls in reset, ``rst_n`` rising before the first SCLK edge
     - fails: ``spi_miso`` rises, and ``PROFILE_ADDR`` reads 1 instead of 0
   * - ``resets``
     - CTRL read whose first SCLK edge comes in reset
     - fails: HYP_ENABLE reads 0x0 instead of 0xF (the read became a write of 0)
   * - ``resets``
     - CTRL write whose first two edges come in reset
     - fails: IRQ_ENABLE reads 0x1F instead of 0x1
   * - ``resets``
     - SCORE_MIN write cut by a 20-cycle ``rst_n`` pulse after the 8th edge
     - fails: HYP_ENABLE reads 0x5 instead of 0xF
   * - ``resets``
     - ID read and SCORE_MIN write with ``spi_cs_n`` falling 8.68 ns after ``rst_n`` rises, and a normal transfer after each ignored one
     - passes, as it should: release 1.1 serves these too
   * - ``bist``
     - start from the pin in a tip window
     - fails: ``bist_fail`` high, BIST_RESULT 0x6F, and the release 1.1 run length
   * - ``bist``
     - start from the register in a ring window
     - fails: ``bist_fail`` high, BIST_RESULT 0x6F
   * - ``bist``
     - start from the pin between bursts
     - fails: ``bist_fail`` high, BIST_RESULT 0x6F

With the kit's models the same BIST cases on release 1.1 fail only on the run
length, so the false fails come from the models' check of the datasheet rule.
The release 1.1 run ``bist`` stops after five failures in its first part, so
the table's BIST lines come from a copy of the bench that runs the new cases
alone. No case covers a request already made at the 8th or 40th edge that then
meets a reset, or test mode forcing the transfer flag. ``make xcheck`` and
the power ratios load the kit's memory models, not the new ones.

On the patched RTL (R38) the mutant check catches 28 of 30 and 18 of 20,
with the ECO's configuration drawing its own mutants. The survivors are a
constant bit in the slot loop's negation (``negate_b_next``), the root gate's
enable stuck at 1, which changes power only, and the divider's ``active``
term, which the control-gate proof catches; the draw also lists the
``acc_wr_en`` reset of the table above. The negation constant is the
equivalent mutant of the table above, which no test can catch, and sign-off's
proof of it does not finish. The stuck root enable is the mutant that the
project's clock-stop check plants, and that check runs on the patched RTL
(the ECO's design file) in ``make signoff`` and ``make ci``: in R38 and R39
it counted 960 datapath clock edges in the stop window with the enable held
at 1, and none without. Sign-off's bench check itself still cannot see it,
for the reason given above, so it stays a survivor there.


Faults after release 1.2.1
--------------------------

Five faults were found after release 1.2.1 (design review, rows 50 to 54).
Their patches follow release 1.2's in ``eco/`` (plan, section "Sources and
patches"): the slot loop's advance limit, the slice check's exemption of a
pass that BIST cuts, the report push and report FIFO taken out of the
datapath reset (plan, section "Resets"), and the rest after the last ring
sample with the invalid flag kept from it, each with a bench part where it
changes behaviour.

``windows`` goes on with a window-spacing part on an unbroken stream, with the
expected values worked out in the bench from the plan's loop rule:

- BURST_PERIOD 640, the least period for WINDOW 0x12, LOOP_GAIN 0xFF00,
  HYP_ENABLE 1 and the pen in the first tip frame only. Every tracking burst
  has an error of 127 and adds 32,385 to the integrator, and ``TIP_START``
  must stay 0. ``LOOP_STATE`` and ``TIP_START`` are read after every burst and
  the four reports are compared whole.
- Then RUN low, LOOP_GAIN 0, WINDOW 0x11, BURST_PERIOD 512 (its least value),
  ``TIP_START`` 0 and RUN high again, with the pen in every burst. The
  correction that the integrator asks for (379) must be held to 0. Each of
  the five reports is timed from its last ring word against the bench's
  latency limit, and ``ERRORS`` must read 0.
- BURST_PERIOD 690, 50 above the least period, with the pen's bursts 50 words
  earlier each time. ``TIP_START`` must read 640, 590 and 540, and the reports
  are timed as above.
- BURST_PERIOD 4,658, 4,146 above the least period for WINDOW 0x11, with
  LOOP_GAIN 0 and the integrator of the part above. The one tracking step
  must take the full 127 samples, so ``TIP_START`` must read 4,531. This
  case was added for a mutant that kept bit 12 of the period's excess at 0,
  which the first three cases left alive, and a copy of the RTL with that
  change fails it (``TIP_START`` reads 0x1200 against 0x11B3).

``windows`` ends with four restart cases, each on a freshly reset chip with
BURST_PERIOD 1024, where the burst timer meets ``TIP_START`` within the
report latency of a burst's last ring sample. Each checks where the next
window opens (``BURST_COUNT`` read eight samples before and after the match
that must be skipped and the one a period later), the reports whole and
their count, and the latency of the cut burst's report:

- AFE_RESET after 100 samples of burst 0's ring window (WINDOW 0x12,
  ``TIP_START`` 51), so that the restarted timer meets ``TIP_START`` 24
  samples after the last ring sample. Burst 0's report must carry INVALID.
  The pen's column then moves to electrode 100, where an update of pair 0 by
  burst 0 would let hypothesis 2 win burst 1, so burst 1's report, won by
  hypothesis 0, checks the noise map. ``LOOP_STATE`` and ``TIP_START`` are
  read after burst 1.
- RUN cleared in burst 2's tip window and set again four samples after its
  last ring sample (``TIP_START`` 30, LOOP_GAIN 0x1040, HYP_ENABLE 1). The pen
  moves from row 10 to row 20 between bursts 1 and 2, so burst 3's error must
  be formed on row 20, and ``LOOP_STATE`` and ``TIP_START`` are read after
  it. The stream is held around the RUN write only, so that the write lands
  on a known sample.
- AFE_RESET after the first of three tip frames of burst 1 (WINDOW 0x13,
  ``TIP_START`` 394, LOOP_GAIN 0x2B25), so that the match comes 11 samples
  after burst 1's last ring sample, before its winner select. Burst 1's
  report with INVALID, and ``LOOP_STATE`` and ``TIP_START`` after burst 2, are
  checked.
- Matches on the last sample of the 256-sample rest, which must open no
  window, and on the first sample after it, which must open one, each after
  a RUN restart.

On the release 1.2.1 RTL every one of these checks fails (19 failures in a
copy of the bench with the window-spacing part left out and the failure limit
raised, since that part fails first there), and on the RTL with patch 70 but
without patch 73 the first case fails. The second case's ``TIP_START`` of 30
was chosen so that the release's early window takes row 20 after burst 2's
peak, which depends on the release's detector timing; with ``TIP_START`` 0 the
release gave the right error by chance. The expected errors assume magnitudes
proportional to the pen level with every NCO step at 0, as ``acquire`` does.
Only the first case checks the noise map, since the third case's cut burst
falls in pair 1, which has no enabled hypothesis. DP_RESET, a nonzero
RING_OFFSET and a ``TIP_START`` write during the rest are not exercised by
these cases.

``bist`` ends with BIST starts across the detector passes at BURST_PERIOD
1412, WINDOW 0x11, LOOP_GAIN 0 and all hypotheses enabled. Starts are timed
from the fall of ``irq_n`` for the cut burst's report, or from where it would
fall:

.. list-table::
   :header-rows: 1

   * - Bursts
     - Start, core cycles from the report
     - Pass cut
   * - 0, 3, 6 (pair 0)
     - +8, +80, +160, pin
     - noise update
   * - 13, 16, 19 (pair 1)
     - +40, +120, +240, pin
     - noise update
   * - 10
     - -360, pin
     - end of the tip pass, before the winner select
   * - 23
     - -261, ``CTRL`` write
     - re-read, after the winner select
   * - 27
     - -480, pin
     - tip pass, ring window still open

Each case checks the run length, ``BIST_RESULT``, STATUS and the return of
NOISE_VALID, whether the cut burst's report was written and ``PROFILE_BURST``
as the interface document states, the acquisition steps in ``TIP_START``,
and that the first report after BIST is burst N+3's and equal to the pen's.
All reports read are compared at the end.

Both parts were run on the release 1.2.1 RTL with the patched bench, and on
the RTL with all five patches, where both runs pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Release 1.2.1
   * - ``windows``
     - least period, two tip frames
     - fails: ``TIP_START`` reads 0x202 after burst 1 and 1 after burst 2, ``LOOP_STATE`` reads error 0x81 (-127) with integrator 0 after burst 2
   * - ``windows``
     - least period, one tip frame (run alone)
     - fails: reports 717, 971 and 1,225 cycles after their expected last ring word, then a report after the next burst has ended
   * - ``windows``
     - 50 above the least period (run alone)
     - fails: ``TIP_START`` reads 564 after burst 1 (a step of 126) against 640
   * - ``bist``
     - starts in the noise update
     - fails: the slice check fires about 4 cycles after BIST_BUSY rises, at the first start
   * - ``bist``
     - starts in the tip pass, before the select and in the re-read
     - passes on both

On the release 1.2.1 RTL the noise-update starts fail only through the slice
check. With the check allowed to go on, every functional check of the part
passes there too. A finer scan of start points on that RTL failed at even
offsets from 6 to 252 cycles after the report and at no other.

The soft-reset assertion paths that run through the clear and preset arcs of
the registers are timed by ``make reset-arcs`` on the final database, in each
mode at each corner. On the release 1.1 database, which release 1.2.1 shares
outside its ECO, it fails at the slow corner in func mode on three endpoints,
down to -1.033 ns: a report push cut by DP_RESET reaches ``irq_n``, a
register-file clock gate and the host gate through 2.2 ns of hold delay cells
on ``report_push``. The report path patch removes those paths, and no bench
part stands for it, since the fault is one of timing. On R42's ECO, with the
push on a leaf of clk_mem's tree, the check passes: +0.177 ns setup at the slow
corner in func mode (101 endpoints) and +1.390 ns hold (84 endpoints), and
shift mode has no such path. The bench runs pass on
the patched RTL, so the FIFO's flush behaves at the ports as its clear did.
