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

The released part is release 1.2.1, the run R39 (`runs/r39_electrical_release.rst`,
tag `v1.2.1`): release 1.1 rebuilt from a clean clone, with one functional ECO
on its final database (plan, section "Functional ECO of release 1.2"). Its
`make signoff` gave

    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN srx_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

and every project check of that release passed. R40 built it once more to
the same bytes. The design is **not signed off**: the one open item in each
configuration is the routing top-layer check, under a `tool:` row, since it
counts the 40 port pins that the pad ring puts on the bond pads (TopMetal2),
where no wire runs; every routed signal segment is on Metal1 to Metal5
(`make route-layers`).

Three faults were found after release 1.2.1 (design review, rows 50 to 52),
and main holds their fixes as patches, since the RTL, bench and constraints of
release 1.1 are frozen:

- The slot loop's tracking step may move the tip window up to 127 samples
  earlier, so below the least burst period plus 127 the next window can open
  before the detector has finished the burst before. The next loop error is
  then formed partly on the wrong electrode, and reports come late or are
  lost. The fix, which limits a step earlier to the period's excess over its
  least value, and its bench part are in `eco/staged/`. They pass the bench,
  coverage and mutant checks, but every form of the fix missed setup at the
  slow corner in the ECO: by 2.7 to 3.5 ns with its own subtractions fed from
  the register file's late clock (R41), and by 1.4 to 2.2 ns after repair with
  the excess formed on the loop's shared adder (R42), since the ECO then
  builds that adder, which also carries the period in the loop's wrap steps,
  again from small unsized cells. `make eco-src` does not apply them and this
  fault is **open**. It needs a new layout run rather than an ECO.
- A BIST start in the middle of a detector pass fired the detector slice's own
  queue check in simulation. The check now skips a pass that BIST cuts, with
  a bench part in the run `bist` that fails on the release 1.2.1 RTL.
- A soft-reset assertion is cleared asynchronously from a clk_core register,
  and no sign-off check timed its paths through the clear arcs. `make
  reset-arcs` now times them on the final database in both modes at every
  corner, and runs in `make signoff`. On the release 1.1 database it fails on
  three endpoints (down to -1.033 ns at slow): the asynchronous clear of the
  report push reaches `irq_n` and two clock gates late. The ECO now takes the
  report push and the report FIFO out of the datapath reset and clears them by
  DP_RESET on the edge on which that reset asserts.

R41 (`runs/r41_eco_faults.rst`) built that ECO on a fresh base, and `make
reset-arcs` failed on it at -2.422 ns (slow, func): the ECO script had
clocked the moved report push from the root of clk_mem's tree, next to the
pad. The script now joins a register that changes clock source to the leaf
net of its nearest neighbour on the new source. R42
(`runs/r42_eco_loop_adder.rst`) built the ECO again with R41's patches and
this change (126 cells added): it closes setup and hold in both modes at every
corner on its own extraction (+0.007 ns setup at slow in func, +0.030 ns hold
at fast), and `make reset-arcs` passes on it (+0.177 ns setup at slow in
func, +1.390 ns hold; no such path in shift). Every project check passes on
it, but `make signoff` fails on it in four checks: `equiv` and `rtl` (the
report FIFO's 12 count and occupancy registers differ from the ECO's
synthesised netlist and the RTL, since the ECO script kept the release's host
gate enable, which lacks the FIFO's flush, on equal simulated values),
`frozen` (a stale exception name, since removed) and `clocks` (221.88 ps of
clock slew at the typical corner, against 150, at the BIST enable register).
No release carries this ECO. A `make signoff` of main therefore builds it,
not release 1.2.1; the tag `v1.2.1` builds the release.

What stays open:

- the routing top-layer item of both configurations, under `tool:` rows;
- the slot loop at the least burst period (review row 50), whose fix is in
  `eco/staged/` and not in the layout;
- the report path patch and the slice check patch (review rows 51 and 52)
  are in the ECO, which passes its own timing and `make reset-arcs` (R42) but
  fails sign-off's `equiv` and `rtl` on the report FIFO's registers and `clocks` on one
  leaf net's slew;
- four bench mutants survive sign-off's check on the patched RTL (28 of 30
  and 18 of 20): a constant bit in the slot loop's negation (equivalent), the
  root gate's enable stuck at 1 (power only; the project's clock-stop check
  catches it), the divider's `active` term (power only; the control-gate
  proof catches it) and `acc_wr_en` without reset;
- the kit's extra DRC rules on the base, which is only the ECO's start;
- a chip reset in the middle of a BIST run can still break the BIST_EN rule
  for one access (review row 42);
- no build was made on another machine, so whether builds on different
  machines agree is not known.

Releases 1.2.1, 1.2, 1.1 and 1.0 are the tags `v1.2.1` (R39), `v1.2` (R38),
`v1.1` (R36) and commit 5b830fa (R24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | 8.68 ns in every timing run | R39 |
| Setup WNS, func, slow corner, 5% OCV, 260 ps uncertainty | 0 or better | +0.048 ns (release 1.1 rebuilt: +0.054 ns) | R39 |
| Setup WNS, func typical and fast; shift slow, typical, fast | 0 or better | +3.06, +3.40; +2.92, +3.81, +3.79 ns (the flow's timing on the extraction) | R39 |
| Hold WNS, func and shift, slow, typical, fast | 0 or better | +0.062, +0.050, +0.033 ns | R39 |
| Port skew at the port registers, slow corner | 0.5 ns (clk_core, func); 1.2 ns (shift); 3 ns (clk_spi, func) | clk_core func 0.081 ns; the worst item 0.431 ns (clk_core, shift) | R39 |
| Clock slew at typical | 150 ps | 109.5 ps | R39 |
| Capacitance and slew against the cells' limits | none over | none over, in both configurations | R39 |
| Sample throughput | 1000 per mille | 1000 | bench `workload`, R39 |
| Report latency after the last ring sample | 640 cycles | 463, from the AFE pin to `irq_n` | bench `workload`, R39 |
| Core utilization | 52% | 53.4%: the base's placed cells with the ECO's 929 um2 | R39 |
| Largest square of the core with no logic cell | at most 300 um (floorplan target) | 240 um | R24 |
| Flops behind clock gates | at least 85% | 97.5% | R39 |
| Cells | about 32,000 planned | 34,433 after synthesis of the patched RTL, 44,547 placed | R39 |
| ECO: cells added, removed, resized, moved; nets routed again | bounded by the ECO's goals (200, 80, 40, 20, 800) | 89, 22, 0, 0; 301 | R39 |
| Idle standard-cell power against full load | at most 15% | 9.0% | R39 |
| Locked standard-cell power against full load | at most 45% | 43.6% (8.634 of 19.806 mW) | R39 |
| Static IR drop at full-load power, supply pads as sources | 1.6% | 0.11% (1.37 mV), the worst rail | R39 |
| Clock arrival of clk_core registers, slow corner | no bar | 5.12 ns, sign-off's clock latency figure | R39 |
| Scan shift through the four chains, final netlist | passes | passes, 1,221, 1,222, 1,222 and 1,222 flops | R39 |
| BIST and every bench run on the final netlist (gatesim) | passes | passes, 24 of 24 items, BIST with its release 1.2 length | R39 |
| Equivalence of the final netlist with the resynthesised one | every register and output | passes | R39 |
| Soft-reset assertion through clear arcs, both modes, every corner (`make reset-arcs`) | 0 or better | +0.177 ns on R42's ECO (slow, func; hold +1.390 ns); -1.033 ns on the release 1.1 database, which release 1.2.1 keeps outside its ECO (slow, func; 3 endpoints) | R42 |
| Shift-mode hold exceptions proven on the final netlist | every matched pin | passes, 3 exceptions | R39 |
| Detailed route | no violation | 0 violations, no antenna violation | R39 |
| LVS | clean | clean | R39 |
| DRC with density, on the finished GDS | clean | clean over the kit's main rules, extra rules and density | R40 (GDS of R39) |
| Bench mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | R39 |
| Line and branch coverage | 90% | 99.8% and 99.6% | R39 |

The run table and the records are in `runs/`, with `runs/signoff.csv` written
from R39's two databases, the layout picture and the lane tile close-up of
the ECO'd chip, and the per-unit power table of R36 in
`runs/power_breakdown.rst`, which was not made again.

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
rules, which take most of the sign-off time. `NUM_CORES` is fixed at 8 in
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
