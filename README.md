# Tortona-SRX

Tortona-SRX is the stylus downlink receiver of a notebook touch controller, built
as one IHP SG13G2 chip. It takes the sample stream of a 128-electrode analog
front end (one 12-bit sample per 57.6 MHz cycle), correlates every sample against
four carrier hypotheses at a 115.2 MHz core clock, integrates I and Q per
electrode over tip and ring windows in six SRAM macros, picks the pen's carrier,
interpolates tip and ring positions on rows and columns, tracks the burst phase,
and reports to the host over SPI. The chip is one flat level, `srx_chip`: a
60-pad ring around `srx_core`.

![Routed chip](runs/routed.png)

The specification is `doc/plan.rst` (with the floorplan, clocks and budgets),
the ports and registers are in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the test plan in `doc/verification.rst` and the notes
for board and test engineers in `doc/integration.rst`.

## Status

The design is **not signed off**, and release 1.1 is not made. This round of
work took two whole runs on a new, faster machine (the flow in 42 min):

- R33 (`runs/r33_host_gate_run.rst`) built eabae9c with the host registers
  behind one clock gate. Setup was met (+0.178 ns at slow), the locked power
  ratio came down from 46.0% to 45.2%, and the chain heads on the always-on
  branch stood 1.28 ns ahead of the mean clk_core arrival (port skew).
- R34 (`runs/r34_release_attempt.rst`) added an ECO step that brings the
  chain heads to the mean arrival on the extraction, SPI inputs timed from
  the falling edge of a mode 0 host (`runs/r34_spi_mode0.rst`) and buffers at
  memory pins near their limits. Sign-off on its first database passed 26
  checks with DRC and LVS clean and port skew met, and failed shift-mode hold
  from `spi_mosi` and two memory-pin limits. On its last database slack,
  electrical and clocks passed, but the hold cut that had cleared the shift
  misses fails sign-off's constrained check, so it was taken out again.

What is open at the head of main (each a row of `signoff/pending`):

- Shift-mode hold from `spi_mosi` into four SPI D pins (-1.008 ns at slow),
  since the functional repair no longer adds hold delay on that input.
- The locked power ratio, 45.2% against 45% (R33), a project check.
- The routing top-layer item, under a `tool:` row, because the check counts
  the port pins on the bond pads. `scripts/check_route_layers.py` finds no
  signal wire off Metal1 to Metal5.
- The kit's extra DRC rules, which this project's configuration leaves out.

A second review of the clock structure found one fault of the design that is
not fixed: an SPI transfer that starts while `rst_n` is low is decoded with a
shifted header (`doc/design_review.rst`, row 29).

Release 1.0 is commit 5b830fa (R24, `runs/r24_release.rst`).

The table below still gives R31's figures, with R30's where R31 misses or where
they differ by design; R33's and R34's are in their records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | 8.68 ns in every timing run | R31 |
| Setup WNS, func, slow corner, 5% OCV, 260 ps uncertainty | 0 or better | **-0.055 ns** (R30: +0.566 ns) | R31 |
| Setup WNS, func typical and fast; shift slow, typical, fast | 0 or better | +3.05, +3.41; +2.89, +3.84, +3.81 ns | R31 |
| Hold WNS, func and shift, slow, typical, fast | 0 or better | +0.135, +0.076, +0.030 ns | R31 |
| Port skew at the port registers, slow corner | 0.5 ns (clk_core, func), 1.2 ns (shift) | **0.73** and 0.73 ns (R30: 0.40 and 0.67 ns) | R31 |
| Clock slew at typical | 150 ps | 99.6 ps | R31 |
| Capacitance and slew against the cells' limits | none over | none over, every corner | R31 |
| Sample throughput | 1000 per mille | 1000 | bench `workload`, R31 |
| Report latency after the last ring sample | 640 cycles | 463, from the AFE pin to `irq_n` | bench `workload`, R31 |
| Core utilization | 52% | 53.4% after placement | R31 |
| Largest square of the core with no logic cell | at most 300 um (floorplan target) | 240 um | R24 |
| Flops behind clock gates | at least 85% | 97.5% | R31 |
| Cells | about 32,000 planned | 34,274 after synthesis, 44,316 routed | R31 |
| Idle standard-cell power against full load | at most 15% | 10.1% (R30: 13.1%) | R31 |
| Locked standard-cell power against full load | at most 45% | **46.0%** (9.23 of 20.08 mW; R30: 47.8%, 9.92 of 20.77 mW) | R31 |
| Static IR drop at full-load power, supply pads as sources | 1.6% | 0.13% on VDD (1.54 mV), 0.11% on VSS (1.31 mV) | R31 |
| Clock arrival of clk_core registers, slow corner | no bar | 3.87 to 5.32 ns for the middle 98% | R31 |
| Scan shift through the four chains, final netlist | passes | passes, 1,221 and 1,222 flops a chain | R31 |
| BIST and every bench run on the final netlist (gatesim) | passes | passes, 24 of 24 items, BIST with its exact length | R31 |
| Equivalence of the final netlist with the synthesised one | every register and output | passes | R31 |
| Shift-mode hold exceptions proven on the final netlist | every matched pin | passes, 3 exceptions | R31 |
| Detailed route | no violation | 0 violations, no antenna violation | R31 |
| LVS | clean | clean, 366,074 instances and 44,336 nets | R31 |
| DRC with density, on the finished GDS | clean | clean over the kit's 591 main rules and density; extra rules not run | R31 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | R31 |
| Line and branch coverage | 90% | 99.8% and 99.6% | R31 |

The run table and the records are in `runs/`, the per-unit power table of
R28 in `runs/power_breakdown.rst`. The layout picture is R31's.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/srx_chip.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check (`make
xcheck`), the check that the datapath clock stops while the receiver is idle
(`make clock-stop`), the clock-gated flop share (`make gated-share`), and the flow through
detailed placement with the floorplan and scan-chain check, the layout and
constraint checks on the placed database (`make check-place`), the placed
timing report (`make timing-place`) and `signoff run --early` (`make
ci-flow`).

    make signoff

rebuilds everything from a clean checkout to the GDS with seal ring and fill
(`make final`, with the hold ECO on the routed database, then `make
finish`), writes the hand-off views to `build/handoff/` (`make
handoff-views`), and runs the whole `signoff run`. Since sign-off works on its
own copy of the project, the project's own checks run beside it, on four
threads (`CHECK_CORES`): the scan shift simulation through every chain (`make
scan-shift`, with `make scan-faults` planting chain faults that it must
catch), the power ratios (`make power-ratios`), clock arrival and skew (`make
clock-tree`), utilization (`make utilization`), the routing layers (`make
route-layers`), the clock-gated share, the four-state reset check, the
datapath clock stop (`make clock-stop`) and the proof of the shift-mode hold
exceptions (`make shift-exceptions`). Once the sign-off run has ended, `make
handoff-reports` adds its reports to the hand-off. The flow takes 42 min on eight threads on the machine of R33 and R34 (2 h 36 min
on the machine of R31), and the sign-off run 21 min there (R34) and 45 to 52
min on the earlier one (R28, R31). The configuration leaves out the kit's extra DRC rules, as the release
bars do above 10,000 cells, because two of their decks run on one core each
and had not ended after 4 h 20 min (R24).

    make signoff-release

runs `signoff run signoff/srx_chip.toml --release` on the same built files
into `build/signoff/release`; it may start once `make signoff` has begun its
sign-off run. It fails while any row of `signoff/pending` stands, and it runs
DRC without the kit's extra rules, as every run now does (R24: 88 min).

    make handoff

writes the hand-off into `build/handoff/` from the final database and from
the last sign-off run, which `make signoff` leaves in `build/signoff/srx_chip`
(`SIGNOFF_OUT`). The database gives the GDS with seal ring and fill, the final
netlist, the SDC of each mode, the LEF, a Liberty model of the func mode at
the slow, typical and fast corners, and the pinout. The sign-off run gives the
SPEF of each corner and, under `reports/`, the timing reports of each mode and
corner, the power report, the IR drop report of each core supply net and its
`report.json`.

| File | Contents |
|---|---|
| `srx_chip.gds`, `srx_chip.v`, `srx_chip.lef` | finished GDS, final netlist, abstract |
| `srx_chip.func.sdc`, `srx_chip.shift.sdc` | constraints of each mode |
| `srx_chip_slow.lib`, `_typ.lib`, `_fast.lib` | timing models, func mode |
| `srx_chip_slow.spef`, `_typ.spef`, `_fast.spef` | sign-off parasitics |
| `srx_chip_pinout.csv` | every pad with its side, order along the side, bond pad centre, pad cell, port, direction, clock and function |
| `reports/timing/MODE_CORNER/` | setup, hold, slew, capacitance, fanout and pulse width |
| `reports/power_func.rpt`, `power_func_instances.tsv` | sign-off's power figures and the power of each instance |
| `reports/power_full.rpt`, `_locked.rpt`, `_stopped.rpt`, `_scan.rpt` | power at full load, in locked tracking, in the stopped idle window and in scan shift, from the bench's activity on the final netlist (`make power-ratios`) |
| `reports/ir_VDD.rpt`, `ir_VSS.rpt` | static IR drop |
| `reports/signoff_report.json` | verdict, figures and items of the sign-off run |

The pinout takes each signal's direction, clock and function from the port
table of the interface document, and the target fails where the table and the
database disagree. The target also fails if a report is missing, if the
sign-off run read another database or GDS, if a timing report's worst slack
is not the sign-off figure, or if a SPEF differs from the hold ECO's last
extraction, from which the Liberty models are made. Sign-off analyses power in
the func mode only. The power of each operating mode comes from the power-ratio
check, so `make handoff-reports` runs after it.

Tools that the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the reference model, with
pytest, which `.ci/run` installs. `build/` holds every generated file and is
not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated bench vectors; `tests/xcheck/` the reset-check bench; `tests/scan/` the scan shift bench and its fault test |
| `constraints/` | SDC per timing mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts by stage |
| `scripts/` | project checks (floorplan, empty area and scan chains, reset X, gated share, scan shift, shift exceptions, power ratios and the per-unit power table, clock tree, routing layers) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review, verification |
| `runs/` | run table, run records and layout pictures |
