#!/usr/bin/env python3
"""Standard-cell power of srx_chip per clock-gate level and unit in each power window, from a power-ratio run."""
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "orfs", "results", "ihp-sg13g2", "srx_chip", "base")
SDC = os.path.join(ROOT, "constraints", "srx_chip.func.sdc")
OUT = os.path.join(ROOT, "runs", "power_breakdown.rst")
WORK = os.path.join(ROOT, "build", "checks", "power_breakdown")
DUT_SCOPE = "power_probe/tb/dut"
DUMP_SECONDS = 900

# The check's windows, in the order of the table's columns.
WINDOWS = ("full", "locked", "stopped", "scan")
TITLES = {"full": "Full load", "locked": "Locked", "stopped": "Idle, stopped", "scan": "Idle, scan"}
IDLE_PERIOD_PS = 1e12 / 120

# The sum over the instances must give the check's figure to within this (mW).
MATCH_MW = 0.002

# KIT VIEWS
STDCELL_LIB = "sg13g2_stdcell_typ_1p20V_25C"
IO_LIB = "sg13g2_io_typ_1p2V_3p3V_25C"
SRAM_CORNER = "typ_1p20V_25C"
MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")

# CELL CLASSES
PAD_CELL = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_\w+$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
STATE_CELL = re.compile(r"sg13g2_(sdfrbpq|sdfrbp|dfrbpq|dfrbp|sdfbbp|dllrq|dlhq|dlhrq|dllr|dlhr)_\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate4sd\d_\d+$")

CLOCK_PADS = {"u_pad_osc_clk": "clk_core", "u_pad_afe_clk": "clk_afe", "u_pad_spi_sclk": "clk_spi"}
HALF_MUX = "u_core.u_clk_rst.u_half_mux.u_cell"
ROOT_GATE = "u_core.u_clk_rst.u_root_gate.u_cell"
HYP_GATE = re.compile(r"u_core\.u_clk_rst\.g_hyp\[(\d+)\]\.u_hyp_gate\.u_cell$")
HOST_GATE = "u_core.u_clk_rst.u_host_gate.u_cell"
CONTROL_GATE = "u_core.u_detector.u_control_gate.u_cell"

# UNITS
# First match of the hierarchical name wins.
UNITS = (
    ("AFE receiver (afe_rx)", re.compile(r"u_core\.u_afe_rx\.")),
    ("sample broadcast (sample_bcast)", re.compile(r"u_core\.u_bcast\.")),
    ("lane tile 0 (nco, corr_lane, det_slice, sram_acc)", re.compile(r"u_core\.g_tile\[0\]\.")),
    ("lane tile 1", re.compile(r"u_core\.g_tile\[1\]\.")),
    ("lane tile 2", re.compile(r"u_core\.g_tile\[2\]\.")),
    ("lane tile 3", re.compile(r"u_core\.g_tile\[3\]\.")),
    ("peak tracker (peak_tracker)", re.compile(r"u_core\.u_detector\.u_peak_tracker\.")),
    ("detector (detector, divider, sram_noise, sram_profile)", re.compile(r"u_core\.u_detector\.")),
    ("slot loop (slot_loop)", re.compile(r"u_core\.u_slot_loop\.")),
    ("host interface (regfile, spi_target, report_fifo)", re.compile(r"u_core\.u_(regfile|spi|report_fifo)\.")),
    ("memory BIST (mbist)", re.compile(r"u_core\.u_mbist\.")),
    ("clocks and resets (clk_rst)", re.compile(r"u_core\.u_clk_rst\.")),
    ("core top level (srx_core)", re.compile(r"u_core\.")),
)
TOP_UNIT = "chip top level (srx_chip)"


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# DUMP
def kit_libraries():
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    platform_lib = os.path.join(flow, "platforms", "ihp-sg13g2", "lib")
    sram_lib = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [os.path.join(platform_lib, f"{STDCELL_LIB}.lib"), os.path.join(platform_lib, f"{IO_LIB}.lib")]
    libraries += [os.path.join(sram_lib, f"{macro}_{SRAM_CORNER}.lib") for macro in MACROS]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        fail("missing kit file: " + ", ".join(missing))
    return libraries, os.path.join(flow, "platforms", "ihp-sg13g2", "setRC.tcl")


def dump(args, window, libraries, set_rc):
    saif = os.path.join(args.activity, "sim", f"{window}.saif")
    instances = os.path.join(args.work, f"{window}.insts.tsv")
    pins = os.path.join(args.work, f"{window}.pins.tsv")
    log_path = os.path.join(args.work, f"{window}.log")
    for path in (instances, pins):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ,
               SRX_BREAKDOWN_LIBS=" ".join(libraries),
               SRX_BREAKDOWN_DB=os.path.abspath(args.odb),
               SRX_BREAKDOWN_SDC=os.path.abspath(args.sdc),
               SRX_BREAKDOWN_SPEF=os.path.abspath(args.spef) if args.spef else "",
               SRX_BREAKDOWN_SET_RC=set_rc,
               SRX_BREAKDOWN_SCOPE=DUT_SCOPE,
               SRX_BREAKDOWN_SAIF=saif,
               SRX_BREAKDOWN_INSTANCES=instances,
               SRX_BREAKDOWN_PINS=pins)
    command = [shutil.which("openroad") or fail("openroad is not on PATH"), "-no_init", "-no_splash", "-threads", "1",
               "-exit", os.path.join(ROOT, "scripts", "power_breakdown.tcl")]
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=DUMP_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out on window {window} (log {log_path})")
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"dump {window}: {time.monotonic() - started:.0f} s, exit {result.returncode}, log {log_path}")
    if result.returncode != 0 or "SRX_BREAKDOWN_DONE" not in lines or any("[ERROR" in line for line in lines):
        fail(f"openroad did not dump window {window} (log {log_path})")
    groups = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SRX_POWER"] and len(fields) == 6:
            groups[fields[1]] = float(fields[5])
    if not {"sequential", "combinational", "clock", "macro", "pad"} <= set(groups):
        fail(f"the dump of window {window} has no design power")
    return instances, pins, groups


# CHECK FIGURES
def check_figures(args):
    """Standard-cell power of each window as the power-ratio check reported it, and the scan's length."""
    figures = {}
    for window in WINDOWS:
        path = os.path.join(args.activity, "power_typical", f"{window}.power.log")
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        groups = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["SRX_POWER"] and len(fields) == 6:
                    groups[fields[1]] = float(fields[5])
        if not {"sequential", "combinational", "clock"} <= set(groups):
            fail(f"{path} has no SRX_POWER lines for the standard cells")
        figures[window] = 1e3 * (groups["sequential"] + groups["combinational"] + groups["clock"])
    scan_saif = os.path.join(args.activity, "sim", "scan.saif")
    with open(scan_saif) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if "(TIMESCALE 1ps)" not in head or duration is None:
        fail(f"{scan_saif} has no window length in picoseconds")
    return figures, int(duration.group(1))


# NETLIST
def read_instances(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line in {path}: {line.strip()}")
            rows[fields[0]] = (fields[1], 1e3 * float(fields[5]))
    return rows


def read_pins(path):
    pins = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"unread line in {path}: {line.strip()}")
            pins[fields[0]][fields[1]] = (fields[2], fields[3])
    return pins


def connectivity(pins):
    loads = collections.defaultdict(list)
    for inst, ports in pins.items():
        for port, (direction, net) in ports.items():
            if direction != "output":
                loads[net].append((inst, port))
    return loads


def outputs(pins, inst):
    return [net for direction, net in pins[inst].values() if direction == "output"]


# CLOCK TREE
# Every cell on a clock net is labelled by its clock and the gates above it.
def trace_clocks(masters, pins, loads):
    tree = {}   # buffers, delay cells, gates and the clk_half mux: (clock, gates)
    sinks = {}  # registers, latches, memories and dummy loads: (clock, gates)
    queue = collections.deque()
    for pad, clock in CLOCK_PADS.items():
        if pad not in pins:
            fail(f"clock pad {pad} is not in the netlist")
        for net in outputs(pins, pad):
            queue.append((net, clock, ()))
    seen = set()
    while queue:
        net, clock, gates = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, port in loads[net]:
            master = masters.get(inst, "")
            if inst == HALF_MUX:
                passing = ("clk_half", ())
            elif PASS_CELL.match(master) and port == "A" and outputs(pins, inst):
                passing = (clock, gates)
            elif CLOCK_GATE.match(master) and port == "CLK":
                passing = (clock, gates + (inst,))
            else:
                sinks.setdefault(inst, (clock, gates))
                continue
            tree[inst] = (clock, gates)
            for out_net in outputs(pins, inst):
                queue.append((out_net, *passing))
    if ROOT_GATE not in tree:
        fail("the root clock gate is not on clk_core")
    return tree, sinks


def gate_kind(gate):
    if gate == ROOT_GATE:
        return "root"
    if HYP_GATE.match(gate):
        return "hyp"
    if gate == HOST_GATE:
        return "host"
    if gate == CONTROL_GATE:
        return "control"
    return "group"


def reaches_macro(inst, masters, pins, loads, memo):
    """Whether an ungated clk_core buffer drives a memory clock or the root gate."""
    if inst in memo:
        return memo[inst]
    found = False
    for net in outputs(pins, inst):
        for load, _ in loads[net]:
            master = masters.get(load, "")
            if master.startswith("RM_") or load == ROOT_GATE:
                found = True
            elif PASS_CELL.match(master) and reaches_macro(load, masters, pins, loads, memo):
                found = True
    memo[inst] = found
    return found


def tree_row(inst, clock, gates, masters, pins, loads, memo):
    """Table row of a clock-tree cell, including the gate cells themselves."""
    if CLOCK_GATE.match(masters[inst]):
        gates = gates + (inst,)
    if clock == "clk_half":
        return "clk_half mux and tree to the AFE registers and afe_conv_clk"
    if clock in ("clk_afe", "clk_spi"):
        return f"{clock} tree and its gates"
    kinds = [gate_kind(gate) for gate in gates]
    if not kinds:
        if reaches_macro(inst, masters, pins, loads, memo):
            return "clk_core ahead of the gates: memory branch (memories, root gate, pad buffer)"
        return "clk_core ahead of the gates: always-on branch (ungated registers, group gates)"
    if kinds == ["root"]:
        return "root gate and its tree (clk_dp)"
    if kinds == ["root", "hyp"]:
        return "hypothesis gates and their trees (clk_hyp)"
    if kinds == ["root", "control"]:
        return "detector control gate and its tree (clk_control)"
    if kinds == ["host"]:
        return "host gate and its tree (clk_host)"
    if kinds[-1] == "group" and kinds[:-1] == []:
        return "group gates on always-on clk_core and their trees"
    if kinds[-1] == "group" and kinds[:-1] == ["root"]:
        return "group gates under the root gate and their trees"
    if kinds[-1] == "group" and kinds[:-1] == ["root", "hyp"]:
        return "group gates under the hypothesis gates and their trees"
    if kinds[-1] == "group" and kinds[:-1] == ["root", "control"]:
        return "group gates under the detector control gate and their trees"
    if kinds[-1] == "group" and kinds[:-1] == ["host"]:
        return "group gates under the host gate and their trees"
    fail(f"clock-tree cell {inst} sits under an unexpected chain of gates: {' > '.join(gates)}")


def register_kind(clock, gates):
    if clock != "clk_core":
        return {"clk_afe": "on clk_afe", "clk_spi": "on clk_spi", "clk_half": "on clk_half"}[clock]
    kinds = tuple(gate_kind(gate) for gate in gates)
    return {
        (): "ungated clk_core",
        ("group",): "behind group gates on clk_core",
        ("root",): "behind the root gate only",
        ("root", "group"): "behind the root gate and a group gate",
        ("root", "hyp"): "behind a hypothesis gate",
        ("root", "hyp", "group"): "behind a hypothesis gate and a group gate",
        ("root", "control"): "behind the detector control gate",
        ("root", "control", "group"): "behind the detector control gate and a group gate",
        ("host",): "behind the host gate only",
        ("host", "group"): "behind the host gate and a group gate",
    }[kinds]


# UNITS
def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def unit_by_loads(inst, pins, loads, depth=0):
    """Unit of a top-level repair buffer: that of the first load with a hierarchical name."""
    for net in outputs(pins, inst):
        for load, _ in loads[net]:
            unit = unit_of(load)
            if unit:
                return unit
        if depth < 4:
            for load, _ in loads[net]:
                if load in pins and unit_of(load) is None:
                    unit = unit_by_loads(load, pins, loads, depth + 1)
                    if unit != TOP_UNIT:
                        return unit
    return TOP_UNIT


def classify(masters, pins, loads, tree, sinks):
    memo = {}
    rows = {}
    drivers = {net: inst for inst in pins for direction, net in pins[inst].values() if direction == "output"}
    for inst, master in masters.items():
        if master.startswith("RM_") or PAD_CELL.match(master) or PHYSICAL_CELL.match(master):
            continue
        if inst in tree:
            clock, gates = tree[inst]
            rows[inst] = ("Clock tree and gates", tree_row(inst, clock, gates, masters, pins, loads, memo))
        elif inst in sinks and inst.startswith("clkload"):
            driver = drivers.get(next(iter(net for direction, net in pins[inst].values() if direction != "output")))
            if driver not in tree:
                fail(f"dummy load {inst} is not driven from the clock tree")
            rows[inst] = ("Clock tree and gates", tree_row(driver, *tree[driver], masters, pins, loads, memo))
        elif STATE_CELL.match(master):
            unit = unit_of(inst) or TOP_UNIT
            if inst not in sinks:
                fail(f"register {inst} has no traced clock")
            rows[inst] = ("Registers", f"{unit}, {register_kind(*sinks[inst])}")
        elif DELAY_CELL.match(master) and not unit_of(inst):
            rows[inst] = ("Hold buffers", "hold buffers of the flow (delay cells)")
        else:
            unit = unit_of(inst) or unit_by_loads(inst, pins, loads)
            rows[inst] = ("Logic", unit)
    return rows


# TABLE
SECTIONS = ("Clock tree and gates", "Registers", "Logic", "Hold buffers")
TREE_ORDER = (
    "clk_core ahead of the gates: always-on branch (ungated registers, group gates)",
    "clk_core ahead of the gates: memory branch (memories, root gate, pad buffer)",
    "root gate and its tree (clk_dp)",
    "hypothesis gates and their trees (clk_hyp)",
    "group gates on always-on clk_core and their trees",
    "group gates under the root gate and their trees",
    "group gates under the hypothesis gates and their trees",
    "detector control gate and its tree (clk_control)",
    "group gates under the detector control gate and their trees",
    "host gate and its tree (clk_host)",
    "group gates under the host gate and their trees",
    "clk_afe tree and its gates",
    "clk_spi tree and its gates",
    "clk_half mux and tree to the AFE registers and afe_conv_clk",
)
KIND_ORDER = ("ungated clk_core", "behind group gates on clk_core", "behind the root gate only",
              "behind the root gate and a group gate", "behind a hypothesis gate",
              "behind a hypothesis gate and a group gate", "behind the detector control gate",
              "behind the detector control gate and a group gate", "behind the host gate only",
              "behind the host gate and a group gate", "on clk_afe", "on clk_spi", "on clk_half")
UNIT_ORDER = tuple(unit for unit, _ in UNITS) + (TOP_UNIT,)


def row_order(key):
    section, label = key
    if section == "Clock tree and gates":
        return (0, TREE_ORDER.index(label), 0)
    if section == "Registers":
        unit, kind = label.rsplit(", ", 1)
        return (1, UNIT_ORDER.index(unit), KIND_ORDER.index(kind))
    if section == "Logic":
        return (2, UNIT_ORDER.index(label), 0)
    return (3, 0, 0)


def write_table(args, rows, power, figures, scan_ps):
    sums = collections.defaultdict(lambda: dict.fromkeys(WINDOWS, 0.0))
    cells = collections.Counter()
    for inst, key in rows.items():
        cells[key] += 1
        for window in WINDOWS:
            sums[key][window] += power[window][inst]
    totals = {window: sum(row[window] for row in sums.values()) for window in WINDOWS}
    for window in WINDOWS:
        if abs(totals[window] - figures[window]) > MATCH_MW:
            fail(f"the instances of window {window} sum to {totals[window]:.4f} mW, "
                 f"the check reported {figures[window]:.4f} mW")
    idle = (scan_ps * figures["scan"] + (IDLE_PERIOD_PS - scan_ps) * figures["stopped"]) / IDLE_PERIOD_PS

    title = f"Standard-cell power by clock gate and unit, {args.run}"
    lines = [
        f".. Generated by scripts/power_breakdown.py from the power-ratio run of {args.run}. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        textwrap.fill(
            f"The {'routed' if args.spef else 'placed'} chip of {args.run} (commit {args.commit}) with "
            f"{'its extracted parasitics' if args.spef else 'parasitics estimated from placement'} at the typical "
            "corner, and the activity that the power-ratio check recorded in its four windows. Every standard "
            "cell is counted once, in mW. Memories and pads are outside the ratios and left out, and fill and "
            "antenna cells draw nothing.", 79),
        "",
        textwrap.fill(
            "Clock-tree rows hold the buffers, inverters, delay cells and dummy loads of a clock net and the "
            "gates that drive it, labelled by the gates above them. A register row holds the flops and latches "
            "of one unit under one kind of clock gating. Top-level repair buffers count with the unit that they "
            "drive, and hold buffers of the flow have their own row.", 79),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Cells",
    ] + [f"     - {TITLES[window]}" for window in WINDOWS]
    section = None
    for key in sorted(sums, key=row_order):
        if key[0] != section:
            section = key[0]
            lines += [f"   * - **{section}**", "     -"] + ["     -" for _ in WINDOWS]
        lines += [f"   * - {key[1]}", f"     - {cells[key]:,}"]
        lines += [f"     - {sums[key][window]:.3f}" for window in WINDOWS]
    lines += ["   * - **Total**", "     -"] + [f"     - **{totals[window]:.3f}**" for window in WINDOWS]
    lines += ["   * - Power-ratio check", "     -"] + [f"     - {figures[window]:.3f}" for window in WINDOWS]
    lines += [
        "",
        textwrap.fill(
            f"The rows add up to the check's figures for {args.run} to within {MATCH_MW * 1e3:.0f} uW. With "
            f"those figures, idle power is the scan window for {scan_ps / 1e6:.1f} us and the stopped window "
            f"for the rest of the 8,333 us wake-up period, {idle:.3f} mW or {100 * idle / figures['full']:.1f}% "
            f"of full load. Locked power is {100 * figures['locked'] / figures['full']:.1f}% of full load.", 79),
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"written {args.out}: full {totals['full']:.3f}, locked {totals['locked']:.3f}, "
          f"stopped {totals['stopped']:.3f}, scan {totals['scan']:.3f} mW; idle {100 * idle / figures['full']:.1f}%, "
          f"locked {100 * figures['locked'] / figures['full']:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True,
                        help="output folder of the power-ratio check (its sim and power_typical folders)")
    parser.add_argument("--run", required=True, help="run name for the title, such as R13")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--spef", help="default: 6_final.spef beside a routed database, else parasitics "
                                       "estimated from placement, as the power-ratio check does")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the dumps already in the work folder")
    args = parser.parse_args()

    # INPUTS
    if args.spef is None:
        spef = os.path.join(os.path.dirname(args.odb), "6_final.spef")
        args.spef = spef if os.path.basename(args.odb) == "6_final.odb" and os.path.isfile(spef) else ""
    for path in [args.odb, args.sdc] + ([args.spef] if args.spef else []) + [os.path.join(args.activity, "sim", f"{window}.saif")
                                                   for window in WINDOWS]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    figures, scan_ps = check_figures(args)
    os.makedirs(args.work, exist_ok=True)

    # DUMPS
    paths = {window: (os.path.join(args.work, f"{window}.insts.tsv"), os.path.join(args.work, f"{window}.pins.tsv"))
             for window in WINDOWS}
    if not args.reuse:
        libraries, set_rc = kit_libraries()
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(WINDOWS)))) as pool:
            dumps = dict(zip(WINDOWS, pool.map(lambda window: dump(args, window, libraries, set_rc), WINDOWS)))
        for window, (_, _, groups) in dumps.items():
            design = 1e3 * (groups["sequential"] + groups["combinational"] + groups["clock"])
            if abs(design - figures[window]) > MATCH_MW:
                fail(f"window {window} gives {design:.4f} mW here and {figures[window]:.4f} mW in the check, "
                     "so the database or the activity is not the run's")
    for window, (instances, pins) in paths.items():
        if not (os.path.isfile(instances) and os.path.isfile(pins)):
            fail(f"no dump of window {window} in {args.work}")

    # GROUPS
    power = {}
    masters = None
    for window in WINDOWS:
        rows = read_instances(paths[window][0])
        if masters is None:
            masters = {inst: master for inst, (master, _) in rows.items()}
        elif set(rows) != set(masters):
            fail(f"window {window} dumped other instances than window {WINDOWS[0]}")
        power[window] = {inst: value for inst, (_, value) in rows.items()}
    pins = read_pins(paths[WINDOWS[0]][1])
    loads = connectivity(pins)
    tree, sinks = trace_clocks(masters, pins, loads)
    write_table(args, classify(masters, pins, loads, tree, sinks), power, figures, scan_ps)


if __name__ == "__main__":
    main()
