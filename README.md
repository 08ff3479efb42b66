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

The design is **not signed off**. The last whole `make signoff` from a clean
checkout ran at 35f3d5a (R20, 3 h 57 min) on the corner floorplan, with the
load enables and receiver clock gate of R15 and a two-round hold ECO that also
repairs clock slew and heavy nets from the extraction. Sign-off gave SIGNOFF
OPEN with 28 groups passed, and DRC over the whole deck and LVS are clean on
the finished GDS. Open, each with its cause in `signoff/pending`: the locked
power ratio (47.5% against 45%) and the routing top-layer item under a `tool:`
row, because the check counts the port pins on the bond pads
(`scripts/check_route_layers.py` shows that no signal wire leaves Metal1 to
Metal5).

Two changes came after R20 and have not been through a whole `make signoff`.
The bench of a989eda checks the BIST run length exactly, which showed that in
test mode the final netlist ran a shorter, broken March sequence, because the
inferred clock gates were opened by `test_mode`. Since ac80f23 they take their
test enable from `scan_en`, and R21 (flow and the main sign-off groups, no DRC
or LVS) passes every bench run at gate level. Its hold ECO showed a weakness
of the second round, which works on estimates for the nets it adds: with
`repair_design` in it, one of its buffers reached 327 fF, and without it
(committed), one broadcast path missed hold by 0.026 ns at the fast corner
(R21, ECO only). Both are recorded in `runs/r21_scan_enable_gates.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | 8.68 ns in every timing run | R20 |
| Setup WNS, func, slow corner, 5% OCV, 260 ps uncertainty | 0 or better | +0.561 ns (R13: +0.050 ns) | R20 |
| Setup WNS, func typical and fast; shift slow, typical, fast | 0 or better | +2.73, +3.16; +2.80, +3.75, +3.76 ns | R20 |
| Hold WNS, func and shift, slow, typical, fast | 0 or better | +0.152, +0.083, +0.026 ns, both modes, after the hold ECO (R13: -0.027 ns at fast) | R20 |
| Port skew at the port registers, both modes | 0.5 ns (clk_core, func), 1.2 ns (shift) | 0.32 and 0.84 ns (R13: 0.58 and 1.25 ns) | R20 |
| Clock slew at typical | 150 ps | 75.8 ps (R17: 213 ps on 3 pins) | R20 |
| Capacitance and slew against the cells' limits | none over | none over (R17: one flop output at 322.8 fF) | R20 |
| Sample throughput | 1000 per mille | 1000 | bench `workload`, R20 |
| Report latency after the last ring sample | 640 cycles | 463, from the AFE pin to `irq_n` | bench `workload`, R20 |
| Core utilization | 52% | 53.4% after placement | R20 |
| Largest square of the core with no logic cell | at most 300 um (floorplan target) | 220 um (R13: 430 um) | R16 |
| Flops behind clock gates | at least 85% | 97.5% (R13: 94.1%) | R20 |
| Cells | about 32,000 planned | 34,261 after synthesis, 43,943 routed | R20 |
| Idle standard-cell power against full load | at most 15% | 12.2% (2.85 of 23.30 mW); R13 17.9% | R20 |
| Locked standard-cell power against full load | at most 45% | 47.5% (11.08 of 23.30 mW); R17 47.1%, R13 55.8% | R20 |
| Static IR drop at full-load power, supply pads as sources | 1.6% | 0.13% (1.57 mV) | R20 |
| Clock arrival of clk_core registers, slow corner | no bar | 3.26 to 4.98 ns for the middle 98% | R20 |
| Scan shift through the four chains, final netlist | passes | passes, 1,221 and 1,222 flops a chain | R20 |
| BIST and every bench run on the final netlist (gatesim) | passes | passes, 24 of 24 items; with the exact BIST length of a989eda, passes on R21 | R20, R21 |
| Shift-mode hold exceptions proven on the final netlist | every matched pin | 273 pins of 3 exceptions | R20 |
| Detailed route | no violation | 0 violations, no antenna violation | R20 |
| LVS | clean | clean | R20 |
| DRC with density, on the finished GDS | clean | clean over the whole deck, 863 rules and density (R19 on R17's design too) | R20 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | bench of a989eda |
| Line and branch coverage | 90% | 99.8% and 99.6% | bench of a989eda |

The run table and the records are in `runs/`, the per-unit power table of
R20 in `runs/power_breakdown.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/srx_chip.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check (`make
xcheck`), the clock-gated flop share (`make gated-share`), and the flow through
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
route-layers`), the clock-gated share, the four-state reset check and the
proof of the shift-mode hold exceptions (`make shift-exceptions`). Once the
sign-off run has ended, `make handoff-reports` adds its reports to the
hand-off. It takes about four hours on eight threads (R20, with the checks
after the sign-off run: 3 h 57 min), the flow about an hour with the ECO and
the DRC deck's two slowest extra-rule decks, which run on one core each,
almost three hours.

    make signoff-release

runs `signoff run signoff/srx_chip.toml --release` on the same built files
into `build/signoff/release`; it may start once `make signoff` has begun its
sign-off run.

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
