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
checkout ran at 0f16d36 (R18, 3 h 53 min) on R13's design: DRC over the whole
deck and LVS clean on the finished GDS, with hold at the fast corner, both port
skews and the power ratios open. Since then the floorplan was rearranged (the
lane memories in the corners, regions that fill the core, R14 to R16), the RTL
got load enables and a receiver clock gate for the power ratios (R15), and the
routed database gets a two-round hold ECO that also splits long clock nets
(R17). R17 ran the flow to the GDS with seal ring and fill, sign-off's
timing, clock, electrical, routing, power, IR and LVS groups and the project's
checks; R16, one step before it, ran every sign-off group but DRC. DRC was not run on
the new floorplan. The misses stand in `signoff/pending` with their causes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | 8.68 ns in every timing run | R17 |
| Setup WNS, func, slow corner, 5% OCV, 260 ps uncertainty | 0 or better | +0.477 ns (R13: +0.050 ns) | R17 |
| Setup WNS, func typical and fast; shift slow, typical, fast | 0 or better | +2.72, +3.14; +2.83, +3.74, +3.76 ns | R17 |
| Hold WNS, func and shift, slow, typical, fast | 0 or better | +0.175, +0.086, +0.029 ns, both modes, after the hold ECO (R13: -0.027 ns at fast) | R17 |
| Port skew at the port registers, both modes | 0.5 ns (clk_core, func), 1.2 ns (shift) | 0.18 and 0.70 ns (R13: 0.58 and 1.25 ns) | R17 |
| Clock slew, capacitance | 150 ps at typical, 300 fF | 213 ps on 3 clock pins at typical (R16: 414 ps on 34); one flop output at 322.8 fF | R17 |
| Sample throughput | 1000 per mille | 1000 | bench `workload`, R16 |
| Report latency after the last ring sample | 640 cycles | 463, from the AFE pin to `irq_n` | bench `workload`, R16 |
| Core utilization | 52% | 53.4% after placement | R16 |
| Largest square of the core with no logic cell | at most 300 um (floorplan target) | 220 um (R13: 430 um) | R16 |
| Flops behind clock gates | at least 85% | 97.5% (R13: 94.1%) | R16 |
| Cells | about 32,000 planned | 34,261 after synthesis, 43,833 routed | R17 |
| Idle standard-cell power against full load | at most 15% | 11.9% (2.75 of 23.09 mW); R13 17.9% | R17 |
| Locked standard-cell power against full load | at most 45% | 47.1% (10.87 of 23.09 mW); R16 46.5%, R13 55.8% | R17 |
| Static IR drop at full-load power, supply pads as sources | 1.6% | 0.13% (1.5 mV) | R17 |
| Clock arrival of clk_core registers, slow corner | no bar | 3.15 to 4.71 ns for the middle 98%; memory clocks 1.76 to 1.94 ns | R17 |
| Scan shift through the four chains, final netlist | passes | passes, 1,221 and 1,222 flops a chain | R17 |
| BIST and every bench run on the final netlist (gatesim) | passes | passes, 24 of 24 items | R16 |
| Shift-mode hold exceptions proven on the final netlist | every matched pin | 273 pins of 3 exceptions | R17 |
| Detailed route | no violation | 0 violations, no antenna violation | R17 |
| LVS | clean | clean | R16, R17, R18 |
| DRC with density, on the finished GDS | clean | clean over the whole deck (R13's design); not run on the new floorplan | R18 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | R16 |
| Line and branch coverage | 90% | 99.8% and 99.5% | R16 |

Open at this point, each with its cause in `signoff/pending` and in the run
records: the locked power ratio (47.1% against 45%), the clock slew of three
always-on registers whose leaf net is still 1.6 mm long, and one flop output
at 323 fF. Hold, setup and both port skews now pass. DRC and the function
group's mutants and coverage were not run on R17; R16 ran every group but
DRC, and R18, the last whole `make signoff`, ran on R13's design. The routing
top-layer item stands open under a `tool:` row, because the check counts the
port pins on the bond pads;
`scripts/check_route_layers.py` shows that no signal wire leaves Metal1 to
Metal5. The run table and the records are in `runs/`.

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
handoff-views`), runs the whole `signoff run`, and then the project's own
checks: the scan shift simulation through every chain (`make
scan-shift`, with `make scan-faults` planting chain faults that it must
catch), the power ratios (`make power-ratios`), clock arrival and skew (`make
clock-tree`), utilization (`make utilization`), the routing layers (`make
route-layers`), the clock-gated share, the four-state reset check and the
proof of the shift-mode hold exceptions (`make shift-exceptions`), and last
adds the reports to the hand-off (`make handoff-reports`). It takes
about four hours on eight threads (R18: 3 h 53 min), the flow about an hour
with the ECO and the DRC deck's two slowest extra-rule decks, which run on one
core each, almost three hours.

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
