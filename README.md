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

Main is release 1.2.2, the run R44 (`runs/r44_scan_chain_ends.rst`): a
layout run of release 1.1's sources with every patch in `eco/` applied
(plan, section "Sources and patches"), whose hold ECO puts each scan chain's
ends near the mean clock arrival. It mends five faults found after release
1.2.1 (design review, rows 50 to 54):

- A tracking step earlier is held to the period's excess over its least
  value, so that two tip windows never open less than the least period
  apart (row 50).
- A tip window opens only once 256 samples have passed after the last ring
  sample of the burst before, so a timer restart (receiver reset, RUN
  restart) no longer opens a window while the detector and the slot loop
  still work on that burst, and each burst's report and noise update take
  its own invalid flag, kept from its last ring sample (rows 53 and 54).
- The detector slice's queue check skips a pass that BIST cuts (row 51).
- The report push and the report FIFO leave the datapath reset and are
  cleared on the edge on which DP_RESET asserts, and `make reset-arcs` times
  the soft-reset assertion through the clear arcs on the final database, in
  both modes at every corner (row 52).

R44's `make signoff SIGNOFF_ARGS=--record` gave

    SIGNOFF OPEN srx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and all 12 project checks passed. The run wrote `runs/signoff.csv`, so its
`record` check compared nothing. The design is **not signed off**: one item stays open in `signoff/pending`, the
routing top-layer check, under a `tool:` row, since it counts the 40 port
pins that the pad ring puts on the bond pads (TopMetal2), where no wire
runs; every routed signal segment is on Metal1 to Metal5 (`make
route-layers`). `make signoff-release`, run once the record was written,
gave `SIGNOFF FAIL srx_chip (not signed off): 29 passed; failed: routing`:
the release bars allow no open item, and `record` and `clocks` passed.

The functional ECO of releases 1.2 and 1.2.1 (`functional_eco.mk`,
`flow/eco_diff.py`, `flow/eco_apply.tcl`, `signoff/srx_chip_eco.toml` and
`eco/design.json`) is no longer part of the build or CI. It runs at commit
d190e92, which builds R42's ECO, and at the tag `v1.2.1`, which builds the
release.

Also open:

- four bench mutants survive sign-off's check (28 of 30 and 18 of 20): a
  constant bit in the slot loop's negation (equivalent), the root gate's
  enable stuck at 1 (power only; the project's clock-stop check catches it),
  the divider's `active` term (power only; the control-gate proof catches
  it) and `acc_wr_en` without reset;
- the control-gate proof compares the detector of release 1.1 only, not the
  patched one;
- a chip reset in the middle of a BIST run can still break the BIST_EN rule
  for one access (review row 42);
- the restart cases of the bench leave out DP_RESET, a nonzero RING_OFFSET
  and a `TIP_START` write during the 256-sample rest;
- no build was made on another machine, so whether builds on different
  machines agree is not known;
- in functional mode each `scan_out` pad follows its chain tail's value, so
  the choice of tail moves pad power: sign-off's pad power fell from 9.47 mW
  (R43) to 7.39 mW (R44) with the new tails, and in R44 only `scan_out[3]`
  switches in sign-off's workload (0.14 mW). The chain-end swap picks by
  clock arrival and distance only, and chain 2's new tail lies 538 um from
  the old one.

Releases 1.2.2, 1.2.1, 1.2, 1.1 and 1.0 are the tags `v1.2.2` (R44), `v1.2.1`
(R39), `v1.2` (R38), `v1.1` (R36) and commit 5b830fa (R24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | 8.68 ns in every timing run | R44 |
| Setup WNS, func, slow corner, 5% OCV, 260 ps uncertainty | 0 or better | +0.201 ns | R44 |
| Setup WNS, func typical and fast; shift slow, typical, fast | 0 or better | +2.298, +2.915; +2.724, +3.740, +3.743 ns | R44 |
| Hold WNS, func and shift, slow, typical, fast | 0 or better | +0.059, +0.044, +0.031 ns | R44 |
| Port skew at the port registers, slow corner | 0.5 ns (clk_core, func); 1.2 ns (shift); 3 ns (clk_spi, func) | clk_core 0.018 ns (func), 0.604 ns (shift); clk_afe 0.291 ns (against 0.52); clk_spi 0.420 ns | R44 |
| Clock slew at typical | 150 ps | 108.9 ps | R44 |
| Capacitance and slew against the cells' limits | none over | none over | R44 |
| Sample throughput | 1000 per mille | 1000 | bench `workload`, R44 |
| Report latency after the last ring sample | 640 cycles | 463, from the AFE pin to `irq_n` | bench `workload`, R44 |
| Core utilization | 52% | 53.5% placed (627,547 um2 of cells, 780,830 um2 of memories) | R44 (R43's placement) |
| Largest square of the core with no logic cell | at most 300 um (floorplan target) | 240 um | R24 |
| Flops behind clock gates | at least 85% | 97.5% (4,775 of 4,898) | R44 |
| Cells | about 32,000 planned | 34,751 after synthesis, 45,025 after the hold ECO | R44 |
| Idle standard-cell power against full load | at most 15% | 9.9% | R44 |
| Locked standard-cell power against full load | at most 45% | 44.6% (8.847 of 19.825 mW) | R44 |
| Static IR drop at full-load power, supply pads as sources | 1.6% | 0.12% (1.39 mV), the worst rail | R44 |
| Clock arrival of clk_core registers, slow corner | no bar | 5.20 ns, sign-off's clock latency figure | R44 |
| Scan shift through the four chains, final netlist | passes | passes, 1,224, 1,224, 1,225 and 1,224 flops | R44 |
| BIST and every bench run on the final netlist (gatesim) | passes | passes, 24 of 24 items | R44 |
| Equivalence of the final netlist with the resynthesised one | every register and output | passes | R44 |
| Soft-reset assertion through clear arcs, both modes, every corner (`make reset-arcs`) | 0 or better | +0.936 ns (slow, func; hold +1.062 ns at fast); shift has no such path | R44 |
| Shift-mode hold exceptions proven on the final netlist | every matched pin | passes, 3 exceptions | R44 |
| Detailed route | no violation | 0 violations, no antenna violation | R44 |
| LVS | clean | clean | R44 |
| DRC with density, on the finished GDS | clean | clean (0) over the kit's main rules, extra rules and density (7,669 s) | R44 |
| Bench mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | R44 |
| Line and branch coverage | 90% | 99.9% and 99.7% | R44 |

The run table and the records are in `runs/`, with the layout picture and
the lane tile close-up of R44, `runs/signoff.csv` as written from R44's
databases by `make signoff SIGNOFF_ARGS=--record`, and the per-unit power
table of R36 in `runs/power_breakdown.rst`, which was not
made again.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, checks that the committed vectors are what the
generator writes, applies the patches in `eco/` to a copy of the sources
(`make eco-src`, into `build/eco/src`, which everything after it reads),
runs `signoff run signoff/srx_chip.toml --only
lock,design,bench,coverage,mutants`, then the four-state reset check (`make
xcheck`), the check that the datapath clock stops while the receiver is idle
(`make clock-stop`), the clock-gated flop share (`make gated-share`), and the
flow through detailed placement with the floorplan and scan-chain check, the
layout and constraint checks on the placed database (`make check-place`), the
placed timing report (`make timing-place`) and `signoff run --early` (`make
ci-flow`).

    make signoff

rebuilds the chip from a clean checkout to the GDS with seal ring and fill
(`make final`, with the hold ECO on the routed database, then `make finish`),
writes the hand-off views to `build/handoff/` and the pictures to `runs/`,
and runs `signoff run signoff/srx_chip.toml`. Since sign-off works on its own
copy of the project, the project's own checks run beside it, on three
threads (`CHECK_CORES`): the scan shift simulation through every chain
(`make scan-shift`, with `make scan-faults` planting chain faults that it
must catch), the power ratios (`make power-ratios`), clock arrival and skew
(`make clock-tree`), placed utilization (`make utilization`), the routing
layers (`make route-layers`), the clock-gated share, the four-state reset
check, the datapath clock stop (`make clock-stop`), the proof of the detector
control gate against the last commit without it (`make control-gate-proof`,
on the detector of release 1.1), the proof of the shift-mode hold exceptions
(`make shift-exceptions`) and the soft-reset paths through the clear arcs
(`make reset-arcs`). Once sign-off has ended, `make handoff-reports` adds
its reports to the hand-off. The configuration runs the kit's extra DRC
rules, which take most of the sign-off time. With `SIGNOFF_ARGS=--record`
the sign-off run also writes its figures to `runs/signoff.csv`, which is then
committed. `NUM_CORES` is fixed at 8 in
the Makefile, not taken from the environment, because results repeat only
at one thread count.

    make signoff-release

runs `signoff run signoff/srx_chip.toml --release` on the same built files
into `build/signoff/release`; it may start once `make signoff` has begun its
sign-off run. It fails while any row of `signoff/pending` stands, and it runs
DRC without the kit's extra rules, as the release bars do above 10,000
cells.

    make handoff

writes the hand-off into `build/handoff/` from the final database and from
the last sign-off run, which `make signoff` leaves in
`build/signoff/srx_chip`. The database gives the GDS with seal ring and fill, the final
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
| `rtl/` | SystemVerilog, one module per file, as locked at release 1.1 |
| `eco/` | the changes since release 1.1 to RTL, bench and constraints as patches (plan, section "Sources and patches"), and the design file of the functional ECO of releases 1.2 and 1.2.1 |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated bench vectors; `tests/xcheck/` the reset-check bench; `tests/scan/` the scan shift bench and its fault test |
| `constraints/` | SDC per timing mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts by stage |
| `scripts/` | project checks (floorplan, empty area and scan chains, reset X, gated share, scan shift, shift exceptions, power ratios and the per-unit power table, clock tree, routing layers) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review, verification |
| `runs/` | run table, run records and layout pictures |
