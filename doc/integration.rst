Integration notes
=================

Tortona-SRX is one IHP SG13G2 die, 2,608 um square, with a ring of 60 pads
around a 1,622 um core. It takes the sample stream of the AFE on the south
side, forwards the AFE's conversion clock, and talks to the host over SPI on
the north side. Scan, the oscillator clock and reset are on the west side, and
the east side carries supplies only. Ports, registers and their behaviour are
in the interface document, and we refer to it rather than repeat it. Measured
figures name the run record that gave them.

Pads and supplies
-----------------

All 60 pads are 80 um wide cells of the I/O library of the kit, with the bond
pad outside the cell. Forty of them carry signals, and the supply pads are
counted in the supply table below. Inputs are ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. All outputs are push-pull, ``irq_n`` included.

Each row starts 320 um from the die corner and is 1,968 um long. It is cut
into equal slots with one pad cell centred in each, which gives a pitch of
82 um on the south side, 109.3 um on the west, 164 um on the north and 328 um
on the east. The south row holds the AFE bus in the ball order of the AFE.
Positions count west to east on the south and north sides and south to north
on the west and east sides.

.. csv-table::
   :header: "Side", "Position", "Signal", "Direction", "Cell"
   :widths: 8, 8, 16, 10, 24

   South, 1, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``
   South, 2, ``afe_gain[2]``, out, ``sg13g2_IOPadOut16mA``
   South, 3, ``afe_gain[1]``, out, ``sg13g2_IOPadOut16mA``
   South, 4, ``afe_gain[0]``, out, ``sg13g2_IOPadOut16mA``
   South, 5, ``afe_run``, out, ``sg13g2_IOPadOut16mA``
   South, 6, ``afe_conv_clk``, out, ``sg13g2_IOPadOut16mA``
   South, 7, ``VDD``, supply, ``sg13g2_IOPadVdd``
   South, 8, ``afe_data[11]``, in, ``sg13g2_IOPadIn``
   South, 9, ``afe_data[10]``, in, ``sg13g2_IOPadIn``
   South, 10, ``afe_data[9]``, in, ``sg13g2_IOPadIn``
   South, 11, ``afe_data[8]``, in, ``sg13g2_IOPadIn``
   South, 12, ``afe_data[7]``, in, ``sg13g2_IOPadIn``
   South, 13, ``afe_data[6]``, in, ``sg13g2_IOPadIn``
   South, 14, ``afe_clk``, in, ``sg13g2_IOPadIn``
   South, 15, ``VSS``, supply, ``sg13g2_IOPadVss``
   South, 16, ``afe_data[5]``, in, ``sg13g2_IOPadIn``
   South, 17, ``afe_data[4]``, in, ``sg13g2_IOPadIn``
   South, 18, ``afe_data[3]``, in, ``sg13g2_IOPadIn``
   South, 19, ``afe_data[2]``, in, ``sg13g2_IOPadIn``
   South, 20, ``afe_data[1]``, in, ``sg13g2_IOPadIn``
   South, 21, ``afe_data[0]``, in, ``sg13g2_IOPadIn``
   South, 22, ``afe_frame``, in, ``sg13g2_IOPadIn``
   South, 23, ``afe_valid``, in, ``sg13g2_IOPadIn``
   South, 24, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``
   West, 1, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``
   West, 2, ``VSS``, supply, ``sg13g2_IOPadVss``
   West, 3, ``VDD``, supply, ``sg13g2_IOPadVdd``
   West, 4, ``rst_n``, in, ``sg13g2_IOPadIn``
   West, 5, ``osc_clk``, in, ``sg13g2_IOPadIn``
   West, 6, ``test_mode``, in, ``sg13g2_IOPadIn``
   West, 7, ``scan_en``, in, ``sg13g2_IOPadIn``
   West, 8, ``scan_in[3]``, in, ``sg13g2_IOPadIn``
   West, 9, ``scan_in[2]``, in, ``sg13g2_IOPadIn``
   West, 10, ``scan_in[1]``, in, ``sg13g2_IOPadIn``
   West, 11, ``scan_in[0]``, in, ``sg13g2_IOPadIn``
   West, 12, ``scan_out[3]``, out, ``sg13g2_IOPadOut16mA``
   West, 13, ``scan_out[2]``, out, ``sg13g2_IOPadOut16mA``
   West, 14, ``scan_out[1]``, out, ``sg13g2_IOPadOut16mA``
   West, 15, ``scan_out[0]``, out, ``sg13g2_IOPadOut16mA``
   West, 16, ``VDD``, supply, ``sg13g2_IOPadVdd``
   West, 17, ``VSS``, supply, ``sg13g2_IOPadVss``
   West, 18, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``
   North, 1, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``
   North, 2, ``VDD``, supply, ``sg13g2_IOPadVdd``
   North, 3, ``spi_sclk``, in, ``sg13g2_IOPadIn``
   North, 4, ``spi_cs_n``, in, ``sg13g2_IOPadIn``
   North, 5, ``spi_mosi``, in, ``sg13g2_IOPadIn``
   North, 6, ``spi_miso``, out, ``sg13g2_IOPadOut16mA``
   North, 7, ``irq_n``, out, ``sg13g2_IOPadOut16mA``
   North, 8, ``bist_start``, in, ``sg13g2_IOPadIn``
   North, 9, ``bist_done``, out, ``sg13g2_IOPadOut16mA``
   North, 10, ``bist_fail``, out, ``sg13g2_IOPadOut16mA``
   North, 11, ``VSS``, supply, ``sg13g2_IOPadVss``
   North, 12, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``
   East, 1, ``VDD``, supply, ``sg13g2_IOPadVdd``
   East, 2, ``VSS``, supply, ``sg13g2_IOPadVss``
   East, 3, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``
   East, 4, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``
   East, 5, ``VDD``, supply, ``sg13g2_IOPadVdd``
   East, 6, ``VSS``, supply, ``sg13g2_IOPadVss``

The table follows the pad order of the floorplan settings and the chip top.
The bond pad centres are in the pinout that ``make handoff`` reads from the
final database (see "Hand-off views").

The supplies follow the kit:

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Timed over
     - Pads
   * - VDD, VSS
     - 1.2 V
     - 1.08 V at 125 C to 1.32 V at -40 C
     - 6 and 6
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 V to 3.6 V (I/O cell corners)
     - 4 and 4

No power-up order between VDD and IOVDD is specified, and we have not
analysed one. The pins are defined only once both supplies are up and
``rst_n`` has been asserted.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Frequency
     - Source and use
   * - ``osc_clk``
     - clk_core
     - 115.2 MHz (8.68 ns)
     - board oscillator, the whole core
   * - ``afe_conv_clk``
     - clk_conv
     - 57.6 MHz
     - core clock divided by two in the chip, forwarded to the AFE as its conversion clock
   * - ``afe_clk``
     - clk_afe
     - 57.6 MHz
     - returned by the AFE with its data, fixed phase of any value
   * - ``spi_sclk``
     - clk_spi
     - up to 10 MHz
     - host, SPI mode 0, idle low, runs only during transfers

We time all clocks with 260 ps of setup and 50 ps of hold uncertainty. How
much of it the jitter of the oscillator may take, and the duty cycle that
``osc_clk`` needs, are not specified. ``osc_clk`` must run for the resets to
be released and for SPI requests to be served.

``afe_conv_clk`` is low while the core is in reset and starts when the core
leaves it. ``afe_clk`` must have the same frequency as ``afe_conv_clk``. The
receiver crosses it through a FIFO, which makes its phase irrelevant, but a
faster clock fills the FIFO (the ``frame_errors`` bench run drives words at
twice the rate to count overflows). The AFE may stop ``afe_clk`` while
``afe_run`` is low, as the AFE model of the bench does in all runs.

Timing at the pins
------------------

The functional constraints model the board as a ``sg13g2_buf_4`` driving each
input and 10 pF on each output. Delays below are at the pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Constraint
     - Meaning for the other device
   * - ``afe_data``, ``afe_valid``, ``afe_frame``
     - rising edge of ``afe_clk``
     - input delay 0 to 7.8 ns
     - the AFE changes them no earlier than the edge and has them settled 7.8 ns after it
   * - ``afe_run``, ``afe_gain``
     - rising edge of ``afe_conv_clk``
     - output delay 0 to 6.9 ns
     - they change after the edge and are settled 6.9 ns before the next one. The AFE needs a setup time of 6.9 ns or less and a hold time of 0 ns or less
   * - ``spi_mosi``, ``spi_cs_n``
     - falling edge of ``spi_sclk``
     - input delay 0 to 40 ns
     - the host changes them no earlier than the falling edge and has them settled 40 ns after it, 10 ns before the rising edge that samples them at 10 MHz
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - output delay 0 to 36 ns
     - changed on the falling edge and settled 36 ns before the rising edge that samples it
   * - ``rst_n``, ``bist_start``
     - none
     - 8.68 ns to the first synchronizer stage
     - asynchronous, no setup or hold
   * - ``irq_n``, ``bist_done``, ``bist_fail``
     - none
     - 8.68 ns from the launching register
     - levels that the host or tester samples with its own clock

The protocol rules on top of these, such as the lead of ``spi_cs_n`` before
the first clock, are in the interface document (sections "AFE interface" and
"SPI target").

Setup and hold are met at all three corners in both modes on the released
chip (R39).

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - setup
     - +0.048 ns
     - functional mode, slow corner, at sign-off
   * - setup
     - +3.06, +3.40 ns
     - functional mode, typical and fast corners, the flow's timing on the extraction
   * - hold
     - +0.062, +0.050, +0.033 ns
     - both modes, slow, typical and fast corners

The records give only the worst path of each mode and corner, and the slack
left at the AFE and SPI pins is not recorded.

A mode 0 host changes ``spi_mosi`` on the falling edge, so the constraints
count its 40 ns from that edge, and ``spi_cs_n`` from the same edge, since it
falls on the half-period grid before the first rising edge. ``spi_miso`` is
launched on the falling edge and timed to the next rising edge
(runs/r34_spi_mode0.rst has the three paths at the slow corner).

Reset
-----

``rst_n`` is asserted asynchronously and released through a synchronizer in
each clock domain except the SPI shift logic. No minimum pulse width is
specified. The bench holds ``rst_n`` low for 20 core cycles with ``osc_clk``
running. The power-up sequence is:

1. Bring up VDD and IOVDD with ``rst_n`` low, ``osc_clk`` running,
   ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high.
2. Release ``rst_n``. The core leaves reset two core cycles later and
   ``afe_conv_clk`` starts. An SPI transfer whose ``spi_cs_n`` falls one
   core period or more after ``rst_n`` rises is served. From release 1.2 a
   transfer whose ``spi_cs_n`` fell while ``rst_n`` was low, or that a reset
   cut, is ignored to its end, so the host should repeat it.
3. The datapath initialises the noise map and then sets
   STATUS.NOISE_VALID. A burst that opens before that has no winner.
4. Write the settings, then ``CTRL`` with AFE_RUN set. ``afe_run`` rises at
   the next edge of the half-rate clock and the AFE starts to convert. The
   receiver takes the first word with ``afe_frame`` high as electrode 0.
5. Set RUN to start the burst timer.

The domains leave reset as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - Held in reset by
     - Released
   * - registers, SPI request side, BIST (clk_core)
     - ``rst_n``
     - two core cycles after ``rst_n`` rises
   * - datapath, receiver read side (clk_core)
     - ``rst_n`` or ``CTRL.DP_RESET``
     - one core cycle after the core or after DP_RESET clears
   * - report FIFO and report push (clk_core)
     - ``rst_n``, and emptied by ``CTRL.DP_RESET`` on the edge on which the datapath reset asserts
     - with the registers
   * - ``afe_run`` and ``afe_gain`` registers (half-rate clock)
     - ``rst_n``
     - on edges of the half-rate clock, the pins low until then
   * - receiver write side (clk_afe)
     - ``rst_n``, ``CTRL.AFE_RESET``, ``CTRL.DP_RESET`` or ``CTRL.AFE_RUN`` low
     - on edges of ``afe_clk``, with the clock of the write side gated until then
   * - SPI shift logic (clk_spi)
     - ``rst_n`` or ``spi_cs_n`` high
     - by the falling edge of ``spi_cs_n``

``TIP_START`` and the read-write registers keep their values through DP_RESET
and AFE_RESET. With ``test_mode`` high the synchronizers are bypassed and
``rst_n`` resets all flops directly.

After AFE_RESET, or after RUN is cleared and set again, the burst timer
restarts at 0, but a tip window opens only 256 samples or more after the last
ring sample of a burst that was in progress. A host that sets ``TIP_START``
small and restarts right after a burst therefore sees the first window one
period later than the timer alone would place it.

In reset ``afe_conv_clk``, ``afe_run``, ``afe_gain``, ``spi_miso``,
``bist_done`` and ``bist_fail`` are held low and ``irq_n`` high.

Interrupt
---------

``irq_n`` is an active-low level. It is low while any bit of ``IRQ_STATUS``
is set whose bit in ``IRQ_ENABLE`` is set, and after reset only REPORT is
enabled. Because the pad drives both levels, the line cannot be shared with
the open-drain interrupt of another device without an external gate.

The host reads ``REPORT_HI`` and then ``REPORT_LO`` while ``irq_n`` is low,
as the bench does. REPORT clears by itself once the report FIFO is empty, and
the other bits are cleared by writing 1. From the last ring sample at the AFE
pins to ``irq_n`` falling the bench measured 463 core cycles (bench
``workload``, R16), against the requirement in the plan (section "Detector
schedule and latency"). In test mode the interrupt is not defined.

Scan
----

All flops are scan flops, stitched after placement into four chains of
1,224 or 1,225 flops each (R44). After routing, a chain end whose clock
arrives far from the mean trades places with a flop of its chain near the
mean, so the ends named in the build's reports can differ from the stitch's.

.. list-table::
   :header-rows: 1

   * - Chain
     - From ``scan_in[n]`` to ``scan_out[n]``, in order
     - Lockup latches
   * - 0
     - ``spi_sclk`` falling edge, ``spi_sclk``, ``osc_clk``
     - one, from ``spi_sclk`` to ``osc_clk``
   * - 1, 2
     - ``osc_clk``
     - none
   * - 3
     - ``osc_clk``, the half-rate domain, ``afe_clk``
     - two, one at each change of clock

A lockup latch (``sg13g2_dllrq_1``, named after the flop before it with a
``_lockup`` suffix) sits where a chain passes from one clock to another on the
same edge. The step from falling-edge to rising-edge flops in chain 0 is a
half cycle and needs none. R04 and R06 counted three latches, as the table
expects. Later records do not give the count. ``make scan-chains`` prints the
chain report of the build with the length, order and latches of each chain.

For shift, the tester provides:

- ``test_mode`` and ``scan_en`` high, ``rst_n`` high, ``spi_cs_n`` low and
  ``bist_start`` low. The SPI shift registers are reset while ``spi_cs_n`` is
  high, in test mode as well.
- ``osc_clk``, ``afe_clk`` and ``spi_sclk`` in phase at up to 25 MHz (40 ns).
- inputs that change 0 to 16 ns after the rising edge. The outputs are valid
  from 16 ns before the next rising edge, and ``spi_miso`` from 16 ns before
  the next falling edge.

In test mode the root, hypothesis, host and receiver clock gates are open, the
register-group gates open while ``scan_en`` is high, the half-rate domain and
``afe_conv_clk`` run on ``osc_clk``, the reset synchronizers are bypassed and
the read data of the memories is forced to zero.

.. list-table::
   :header-rows: 1

   * - Shift result
     - Value
     - Run
   * - shift through all four chains in simulation of the final netlist
     - passes
     - R39
   * - setup WNS at 25 MHz, slow, typical, fast
     - +2.92, +3.81, +3.79 ns
     - R39
   * - hold WNS, slow, typical, fast, worst of the two modes
     - +0.062, +0.050, +0.033 ns
     - R39
   * - shift-mode hold exceptions proven on the final netlist
     - 214 pins of 3 exceptions
     - R39

Only shift is constrained. There is no capture-mode constraint set and no
ATPG pattern set, and capture timing and fault coverage are not known.

Memory BIST
-----------

BIST runs March C- over all six memories, and it can be started two ways:

- From SPI, by a write to ``CTRL`` with BIST_START set and the other fields at
  their current values. STATUS.BIST_BUSY, BIST_DONE and BIST_FAIL,
  ``BIST_RESULT`` (one bit per memory) and IRQ BIST report the run.
- From the pins, by a rising edge on ``bist_start``. ``bist_done`` rises when
  the run ends and ``bist_fail`` with it if any memory failed. Both hold until
  the next start or reset. A pin held high through reset does not start a
  run at the release. A tester can run BIST with ``osc_clk``, ``rst_n``,
  ``bist_start``, ``bist_done`` and ``bist_fail`` alone.

``test_mode`` must be low, because with it high the memories read zero and
all of them are reported failing. A run from the pin ends 5,128 cycles after
the edge that samples ``bist_start`` in release 1.2, and 5,126 in release 1.1
(interface document, "Memory BIST"), and
the bench checks that length on every run. BIST overwrites all memories, bursts that overlap it have no winner, and
the noise map is initialised again afterwards.

The datasheet of the memories forbids an access in the cycle before and after
BIST_EN changes. In release 1.1 a start in the middle of a window breaks it
(design review, row 23), and a tester that keeps RUN low and waits for
NOISE_VALID before it starts BIST avoids that case. Release 1.2 keeps idle
edges around every change of BIST_EN wherever the run starts.

Power and IR drop
-----------------

The power-ratio check gives standard-cell power at the typical corner, with
the extracted parasitics and the gate-level activity of the bench runs
(the plan, section "Operating modes"). Memories and pads are left out.

.. list-table::
   :header-rows: 1

   * - Mode
     - Standard-cell power
     - Against full load
     - Limit
     - Run
   * - search, full load (bench ``workload``)
     - 19.806 mW
     - 100%
     -
     - R39
   * - locked (bench ``locked``)
     - 8.634 mW
     - 43.6%
     - 45%
     - R39
   * - idle at the 120 Hz wake-up schedule (bench ``idle``)
     - 1.788 mW
     - 9.0%
     - 15%
     - R39
   * - scan shift, BIST
     - not measured
     -
     -
     -

The power check of sign-off runs the ``workload`` bench on the final netlist
and counts all instances, memories and pads included. It gives 25.40 mW at
the typical corner for the database of R39. The split between VDD and IOVDD
was not recorded, and the supply currents are not known.

The static IR drop at full-load power, fed from the supply pads, is 0.11%
(1.37 mV) on the worst rail, against 1.6% (R39). Dynamic drop, the IOVDD ring
and current density were not analysed, and the current of the pads
themselves is left out of the drop.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the final
database, and adds the reports of the last sign-off run and of the power-ratio
check. ``make signoff`` writes the views after the flow and the reports after
its checks.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``srx_chip.gds``
     - the routed chip with seal ring and fill
     - mask data, DRC and LVS
   * - ``srx_chip.v``
     - final netlist with scan chains, hold and clock buffers
     - gate-level simulation (scan shift, BIST, power activity), LVS and equivalence
   * - ``srx_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of the final database at each corner
     - timing and power with parasitics
   * - ``srx_chip.func.sdc``, ``srx_chip.shift.sdc``
     - constraints of the functional and shift modes
     - timing of each mode
   * - ``srx_chip.lef``
     - abstract of the die with its pins and blocked layers
     - placing the die in a package or a larger layout
   * - ``srx_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the chip in functional mode, one corner a session, each from that corner's extraction
     - timing of the board or system around the chip
   * - ``srx_chip_pinout.csv``
     - each pad with its side, order, bond pad centre, pad cell, port, direction, clock and function
     - package and board design
   * - ``reports/timing/MODE_CORNER/``
     - setup, hold, slew, capacitance, fanout and pulse width of sign-off
     - timing at hand-off
   * - ``reports/power_full.rpt``, ``_locked.rpt``, ``_stopped.rpt``, ``_scan.rpt``
     - power at full load, in locked tracking, in the stopped idle window and in scan shift
     - supply and thermal budgets
   * - ``reports/ir_VDD.rpt``, ``ir_VSS.rpt``
     - static IR drop of the core supplies
     - supply design

Open items
----------

- The chip is not signed off. The last whole runs, R39 (release 1.2.1) and
  R40 (the same design built again), ended with sign-off OPEN in both
  configurations: LVS and DRC are clean (on the ECO'd chip over the kit's
  main rules, extra rules and density, since R40), timing is met at every
  corner in both modes, and the one open item is the routing top-layer
  check, which stands open as a tool problem because it counts the port pins
  on the bond pads. The route-layer check of the project finds no signal
  wire above Metal5.
- Capture-mode constraints and ATPG patterns do not exist.
- Supply sequencing, oscillator jitter and duty cycle, and the least
  ``rst_n`` pulse are not specified.
- Up to release 1.1, an SPI transfer that started while ``rst_n`` was low
  and ran past the release was decoded with a shifted header (design review,
  row 29). From release 1.2 such a transfer is ignored to its end, as the
  interface document states.
- A chip reset in the middle of a BIST run can still break the memories'
  BIST_EN rule for one access (design review, row 42).
- Several outcomes that the interface document gives under "Where requests
  meet" are read from the RTL and not exercised by any bench run. Among them
  are a W1C write and an event in one cycle, an ``ERRORS`` write and a
  counted error in one cycle, a ``TIP_START`` write against the update of the
  loop, and a BIST start that meets a ``PROFILE_DATA`` read.
