#!/usr/bin/env python3
"""Reset srx_chip in Icarus Verilog and require known control outputs and state registers."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The ECO variant names its own design file, with the patched sources.
DESIGN = os.environ.get("SRX_DESIGN", "design.json")
BENCH = "tests/xcheck/xcheck_tb.sv"
BENCH_TOP = "xcheck_tb"
DUT_SCOPE = "xcheck_tb.dut."
COMPILE_SECONDS = 300
RUN_SECONDS = 600

# KIT MODELS
STDCELL_FILES = ("sg13g2_stdcell.v", "sg13g2_udp.v")
SRAM_CORE_FILES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Icarus notes that are expected here, counted rather than printed. The cell models lose only
# timing paths, and the RTL notes concern sensitivity lists and synthesis, not values.
KNOWN_COMPILE_NOTES = {
    "cell model timing paths dropped": re.compile(r"sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    "constant selects widen always_comb sensitivity": re.compile(r"\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported"),
    "$error inside always_ff": re.compile(r"\.sv:\d+: warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$"),
}

# CHECKED REGISTERS
# Every signal under these scopes must be known, not only the flops.
WHOLE_SCOPES = ("u_core.u_clk_rst.",)

# Kit cell models keep a timing-check notifier that stays X when no timing check fires.
IGNORED_NAMES = ("notifier",)

STATE_REGISTERS = {
    "u_core.u_afe_rx": ("core_up", "afe_up", "afe_ack", "hunting", "wr_framed", "wr_bin", "wr_gray", "rd_bin",
                        "rd_gray", "elec_count", "linger_count"),
    "u_core.u_slot_loop": ("timer", "window", "position", "first_active", "burst_seen", "err_step", "loop_step",
                           "a_select", "b_select"),
    "u_core.u_detector": ("step", "pass_time", "init_pending", "noise_valid", "centroid_phase", "control_en"),
    "u_core.u_detector.u_divider": ("steps_left",),
    "u_core.u_spi": ("bit_count", "header", "req_toggle", "settle_count", "toggle_seen"),
    "u_core.u_mbist": ("busy", "running", "element", "address", "second_op", "drain_count"),
    "u_core.u_report_fifo": ("occupied",),
}


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def source_files(replacements):
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for replacement in replacements:
        matches = [index for index, name in enumerate(files) if os.path.basename(name) == os.path.basename(replacement)]
        if len(matches) != 1:
            fail(f"{replacement} replaces no single file of design.json")
        files[matches[0]] = os.path.abspath(replacement)
    return design, files


def kit_files(design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(refs, "sg13g2_io", "verilog", "sg13g2_io.v")]
    files += [os.path.join(refs, "sg13g2_stdcell", "verilog", name) for name in STDCELL_FILES]
    files += [os.path.join(refs, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(refs, "sg13g2_sram", "verilog", name) for name in SRAM_CORE_FILES]
    return files


def run(command, seconds, log_path, what):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {seconds} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"{what}: {time.monotonic() - started:.1f} s, exit {result.returncode}, log {os.path.relpath(log_path, ROOT)}")
    return result.returncode, result.stdout.splitlines()


# VCD SNAPSHOT
def read_snapshot(path):
    """Return {hierarchical name: value} from the $dumpvars block of a VCD file."""
    if not os.path.isfile(path):
        fail(f"snapshot {path} was not written")
    with open(path) as handle:
        tokens = handle.read().split()
    scopes = []
    names = {}
    values = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            scopes.append(tokens[index + 2])
            index = tokens.index("$end", index) + 1
        elif token == "$upscope":
            scopes.pop()
            index = tokens.index("$end", index) + 1
        elif token == "$var":
            end = tokens.index("$end", index)
            fields = tokens[index + 1:end]
            if len(fields) < 4:
                fail(f"unreadable VCD declaration: {' '.join(fields)}")
            if fields[0] != "parameter":
                names.setdefault(fields[2], []).append(".".join(scopes + [fields[3]]))
            index = end + 1
        elif token in ("$dumpall", "$dumpvars"):
            # Icarus lists parameters in a $dumpall block ahead of the snapshot itself.
            index += 1
            while tokens[index] != "$end":
                entry = tokens[index]
                if entry[0] in "br":
                    values[tokens[index + 1]] = entry[1:]
                    index += 2
                elif entry[0] in "01xzXZ":
                    values[entry[1:]] = entry[0]
                    index += 1
                else:
                    fail(f"unreadable VCD value: {entry}")
            if token == "$dumpvars":
                break
            index += 1
        elif token.startswith("#"):
            index += 1
        elif token.startswith("$"):
            index = tokens.index("$end", index) + 1
        else:
            fail(f"unreadable VCD token: {token}")
    if "$dumpvars" not in tokens:
        fail("snapshot holds no $dumpvars block")
    snapshot = {}
    for code, full_names in names.items():
        if code not in values:
            fail(f"snapshot has no value for {full_names[0]}")
        for name in full_names:
            if name.startswith(DUT_SCOPE):
                snapshot[name[len(DUT_SCOPE):]] = values[code]
    return snapshot


def unknown(value):
    return any(bit in "xXzZ" for bit in value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "xcheck"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="compile FILE in place of the design file of the same name")
    args = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    design, rtl = source_files(args.replace)
    models = kit_files(design)
    missing = [name for name in [os.path.join(ROOT, BENCH)] + rtl + models if not os.path.isfile(name)]
    if missing:
        fail("missing input: " + ", ".join(missing))
    for replacement in args.replace:
        print(f"replaced: {os.path.basename(replacement)} from {os.path.relpath(os.path.abspath(replacement), ROOT)}")

    # COMPILE
    image = os.path.join(out_dir, "xcheck.vvp")
    snapshot_path = os.path.join(out_dir, "snapshot.vcd")
    for stale in (image, snapshot_path):
        if os.path.exists(stale):
            os.remove(stale)
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", image, BENCH] + rtl + models
    code, lines = run(command, COMPILE_SECONDS, os.path.join(out_dir, "compile.log"), "compile")
    counts = dict.fromkeys(KNOWN_COMPILE_NOTES, 0)
    for line in lines:
        kind = next((kind for kind, pattern in KNOWN_COMPILE_NOTES.items() if pattern.search(line)), None)
        if kind is None:
            print(f"  {line}")
        else:
            counts[kind] += 1
    for kind, count in counts.items():
        if count:
            print(f"  {count} x {kind}")
    if code != 0 or not os.path.isfile(image):
        fail("iverilog did not build the bench")

    # SIMULATE
    command = [vvp, "-n", image, f"+snapshot={snapshot_path}"]
    code, lines = run(command, RUN_SECONDS, os.path.join(out_dir, "run.log"), "simulation")
    port_errors = [line for line in lines if line.startswith("XCHECK ERROR")]
    summary = [line for line in lines if line.startswith("XCHECK PORTS")]
    for line in lines:
        if not line.startswith(("XCHECK", "VCD info:")):
            print(f"  {line}")
    if code != 0 or len(summary) != 1:
        fail("the bench did not finish with its summary line")
    print(summary[0])
    match = re.search(r"errors (\d+)$", summary[0])
    if match is None:
        fail(f"unreadable summary: {summary[0]}")
    for line in port_errors:
        print(f"  {line}")

    # HIERARCHY
    snapshot = read_snapshot(snapshot_path)
    checked = {}
    for name, value in snapshot.items():
        if name.startswith(WHOLE_SCOPES) and name.rsplit(".", 1)[-1] not in IGNORED_NAMES:
            checked[name] = value
    absent = [scope for scope in WHOLE_SCOPES if not any(name.startswith(scope) for name in checked)]
    for scope, registers in STATE_REGISTERS.items():
        for register in registers:
            name = f"{scope}.{register}"
            if name in snapshot:
                checked[name] = snapshot[name]
            else:
                absent.append(name)
    if absent:
        fail("not in the design: " + ", ".join(absent))

    print(f"checked {len(checked)} signals after reset:")
    by_scope = {}
    for name in sorted(checked):
        scope, leaf = name.rsplit(".", 1)
        by_scope.setdefault(scope, []).append(leaf)
    for scope, leaves in by_scope.items():
        print(f"  {scope}: {' '.join(leaves)}")
    unknowns = sorted(name for name, value in checked.items() if unknown(value))
    for name in unknowns:
        print(f"XCHECK ERROR {name} is {checked[name]} after reset")
    hierarchy_errors = len(unknowns)

    # VERDICT
    elapsed = time.monotonic() - started
    total = int(match.group(1)) + hierarchy_errors
    if total:
        fail(f"{match.group(1)} port errors, {hierarchy_errors} unknown signals ({elapsed:.1f} s)")
    print(f"XCHECK PASS: ports known and {len(checked)} signals known after reset ({elapsed:.1f} s)")


if __name__ == "__main__":
    main()
