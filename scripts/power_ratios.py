#!/usr/bin/env python3
"""Idle and locked standard-cell power of srx_chip against its full-load power, from gate-level activity."""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The ECO variant names its own design file, with the patched sources.
DESIGN = os.environ.get("SRX_DESIGN", "design.json")
RESULTS = os.path.join(ROOT, "build", "orfs", "results", "ihp-sg13g2", "srx_chip", "base")
OUT = os.path.join(ROOT, "build", "checks", "power")
SDC = os.path.join(ROOT, "constraints", "srx_chip.func.sdc")
PROBE_TOP = "power_probe"
PROBE_PREFIX = "Vpower_probe"
DUT_SCOPE = "power_probe/tb/dut"

# BARS
IDLE_MAX_PCT = 15.0
LOCKED_MAX_PCT = 45.0

# The window of a busy run opens at stream word 2048, after the first burst
# period and its acquisition, and closes with the run's last stream word.
WINDOW_START_WORD = 2048

# IDLE SCHEDULE
# The host wakes the receiver at 120 Hz (plan, section "Operating modes").
IDLE_PERIOD_NS = 1e9 / 120

# The idle windows follow afe_run and spi_cs_n at the chip's pins. The first
# scan also initialises the noise map, so the second is measured, from afe_run
# rising to afe_run falling. The stopped window lies between two of the host
# reads that make up the stop after that scan, where only the free-running
# clocks toggle. With fewer than QUIET_AFTER_READS reads in that stop the
# window would land in the next scan, which the probe reports as an error.
IDLE_SCAN = 2
QUIET_AFTER_READS = 10
QUIET_DELAY_CYCLES = 32
QUIET_CYCLES = 960

BUILD_SECONDS = 1200
RUN_SECONDS = 900
POWER_SECONDS = 900
MIN_ANNOTATED_PCT = 95.0

# KIT VIEWS
CORNERS = {
    "typical": ("sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
}
SRAM_CORE_FILES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# CELL MODELS
# Cells and pads are modelled from the typical Liberty whatever the corner,
# without delays, so one build serves every corner. The clock gates are
# statetables there, which yosys does not turn into models, so they are
# written out here.
CLOCK_GATES = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

# The probe wraps the bench and opens the activity window from what it sees:
# the bench's word counter for a busy run, the chip's afe_run pin and the
# host's spi_cs_n for the idle schedule.
PROBE = """
module power_probe;
  BENCH_TOP tb ();

  import "DPI-C" function void window_open();
  import "DPI-C" function void window_close();

  string window;
  int unsigned start_word;
  int unsigned scan;
  int unsigned quiet_after;
  int unsigned quiet_delay;
  int unsigned quiet_cycles;
  bit watching = 1'b0;
  int unsigned disturbed = 0;

  always @(tb.spi_cs_n or tb.afe_run) if (watching) disturbed++;

  task automatic open_window();
    $display("POWER WINDOW OPEN %0.3f ns word %0d", $realtime, tb.words_sent);
    window_open();
  endtask

  task automatic close_window();
    $display("POWER WINDOW CLOSE %0.3f ns word %0d", $realtime, tb.words_sent);
    window_close();
  endtask

  initial begin
    if (!$value$plusargs("window=%s", window)) window = "words";
    if (!$value$plusargs("window_start_word=%d", start_word)) start_word = 0;
    if (!$value$plusargs("window_scan=%d", scan)) scan = 1;
    if (!$value$plusargs("quiet_after=%d", quiet_after)) quiet_after = 1;
    if (!$value$plusargs("quiet_delay=%d", quiet_delay)) quiet_delay = 0;
    if (!$value$plusargs("quiet_cycles=%d", quiet_cycles)) quiet_cycles = 1;
    case (window)
      "words": begin
        wait (tb.stream_count > start_word && tb.words_sent >= start_word);
        open_window();
        wait (tb.words_sent >= tb.stream_count);
        close_window();
      end

      "scan": begin
        wait (tb.rst_n === 1'b1);
        repeat (scan) @(posedge tb.afe_run);
        open_window();
        @(negedge tb.afe_run);
        close_window();
      end

      // The window starts a little after a read in the stop and ends before
      // the next one, and nothing at the pins may move inside it.
      "stopped": begin
        wait (tb.rst_n === 1'b1);
        repeat (scan) @(negedge tb.afe_run);
        repeat (quiet_after) @(negedge tb.spi_cs_n);
        @(posedge tb.spi_cs_n);
        repeat (quiet_delay) @(posedge tb.osc_clk);
        if (tb.afe_run !== 1'b0) $display("POWER ERROR afe_run is high in the stop");
        watching = 1'b1;
        open_window();
        repeat (quiet_cycles) @(posedge tb.osc_clk);
        close_window();
        watching = 1'b0;
        if (disturbed != 0) $display("POWER ERROR spi_cs_n or afe_run moved in the stopped window");
      end

      default: $display("POWER ERROR unknown window %s", window);
    endcase
  end
endmodule
"""

# Verilator writes a SAIF file only from the time it is opened, and only
# through its own main loop, so the loop is written here.
MAIN = r"""
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_probe.h"
#include "Vpower_probe__Dpi.h"

static int state = 0;  // 0 before, 1 asked open, 2 open, 3 asked close, 4 closed
void window_open() { if (state == 0) state = 1; }
void window_close() { if (state == 2) state = 3; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const char* found = context->commandArgsPlusMatch("saif=");
    const std::string saif_path = *found ? std::string(found).substr(6) : "activity.saif";
    const std::unique_ptr<Vpower_probe> top{new Vpower_probe{context.get(), ""}};
    VerilatedSaifC saif;
    unsigned long long opened = 0;

    while (!context->gotFinish()) {
        top->eval();
        if (state == 1) {
            // The chip's nets and its cells' pins: the activity reader looks for pins.
            saif.spTrace()->dumpvars(2, "power_probe.tb.dut");
            top->trace(&saif, 99);
            saif.open(saif_path.c_str());
            opened = context->time();
            state = 2;
        }
        if (state == 2 || state == 3) saif.dump(context->time());
        if (state == 3) {
            VL_PRINTF("POWER SAIF %llu %llu\n", opened, (unsigned long long)context->time());
            saif.close();
            state = 4;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (!context->gotFinish()) VL_PRINTF("POWER ERROR the bench stopped without $finish\n");
    if (state != 4) VL_PRINTF("POWER ERROR the activity window did not close (state %d)\n", state);
    return context->gotFinish() && state == 4 ? 0 : 3;
}
"""


def fail(message):
    print(f"POWER RATIOS FAIL: {message}")
    sys.exit(1)


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def run(command, seconds, log_path, what, cwd=ROOT, env=None):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, text=True,
                                    timeout=seconds, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {seconds} s (log {log_path})")
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"{what}: {time.monotonic() - started:.0f} s, exit {result.returncode}, log {log_path}")
    return result.returncode, lines


def kit_paths(corner):
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    stdcell, io, sram = CORNERS[corner]
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    platform_lib = os.path.join(flow, "platforms", "ihp-sg13g2", "lib")
    with open(os.path.join(ROOT, DESIGN)) as handle:
        macros = json.load(handle)["macros"]
    model_stdcell, model_io, _ = CORNERS["typical"]
    paths = {
        "stdcell_lib": os.path.join(platform_lib, f"{stdcell}.lib"),
        "io_lib": os.path.join(platform_lib, f"{io}.lib"),
        "model_stdcell_lib": os.path.join(platform_lib, f"{model_stdcell}.lib"),
        "model_io_lib": os.path.join(platform_lib, f"{model_io}.lib"),
        "sram_libs": [os.path.join(refs, "sg13g2_sram", "lib", f"{macro}_{sram}.lib") for macro in macros],
        "sram_models": [os.path.join(refs, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
        + [os.path.join(refs, "sg13g2_sram", "verilog", name) for name in SRAM_CORE_FILES],
        "set_rc": os.path.join(flow, "platforms", "ihp-sg13g2", "setRC.tcl"),
    }
    missing = [path for value in paths.values() for path in (value if isinstance(value, list) else [value])
               if not os.path.isfile(path)]
    if missing:
        fail("missing kit file: " + ", ".join(missing))
    return paths


def bench():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail("missing bench file: " + ", ".join(missing))
    period = design["clocks"][0]["period_ns"]
    return design["bench"]["top"], files, design["bench"].get("timescale", "1ns/1ps"), period


# SIMULATION MODEL
PHYSICAL_ONLY = re.compile(r"bondpad_\w+|sg13g2_(Filler\d+|Corner|fill_\d+|decap_\d+|antennanp)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def physical_stubs(netlist, defined):
    """Empty modules for the bond pads, pad fillers and corners, which have no Liberty function."""
    with open(netlist) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        cell_type = match.group(1)
        if cell_type in KEYWORDS or cell_type in defined:
            continue
        ports.setdefault(cell_type, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(2)))
    unknown = sorted(cell_type for cell_type in ports if not PHYSICAL_ONLY.fullmatch(cell_type))
    if unknown:
        fail("cells without a model in the netlist: " + " ".join(unknown))
    stubs = []
    for cell_type, names in sorted(ports.items()):
        stubs.append(f"module {cell_type} ({', '.join(f'input {name}' for name in sorted(names))});\nendmodule\n")
    if stubs:
        print("  passive cells: " + " ".join(sorted(ports)))
    return "\n" + "\n".join(stubs)


def build_model(args, kit, sim_dir):
    os.makedirs(sim_dir, exist_ok=True)
    top, files, timescale, _ = bench()
    digest = hashlib.sha256((CLOCK_GATES + PROBE + MAIN).encode())
    for path in [args.netlist, kit["model_stdcell_lib"], kit["model_io_lib"]] + files + kit["sram_models"]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(sim_dir, "model.sha")
    binary = os.path.join(sim_dir, "obj_dir", "power_sim")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print("gate-level bench: up to date")
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)

    cells = os.path.join(sim_dir, "cells.v")
    code, _ = run([tool("yosys"), "-q", "-p",
                   f"read_liberty -ignore_miss_func {kit['model_stdcell_lib']} {kit['model_io_lib']}; "
                   f"write_verilog -noattr {cells}"],
                  BUILD_SECONDS, os.path.join(sim_dir, "cells.log"), "cell models")
    if code != 0 or not os.path.isfile(cells):
        fail("yosys did not write the cell models")
    with open(cells) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read() + CLOCK_GATES, re.M))
    for path in kit["sram_models"]:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATES)
        handle.write(physical_stubs(args.netlist, defined))
    probe = os.path.join(sim_dir, "power_probe.sv")
    main = os.path.join(sim_dir, "main.cpp")
    with open(probe, "w") as handle:
        handle.write(PROBE.replace("BENCH_TOP", top))
    with open(main, "w") as handle:
        handle.write(MAIN)

    obj_dir = os.path.join(sim_dir, "obj_dir")
    if os.path.isdir(obj_dir):
        shutil.rmtree(obj_dir)
    command = [tool("verilator"), "--cc", "--exe", "--timing", "--trace-saif", "--trace-underscore",
               "--output-split-ctrace", "200", "--threads", "1", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", timescale, "--top-module", PROBE_TOP, "--Mdir", obj_dir,
               "-o", "power_sim", probe, main] + files + [os.path.abspath(args.netlist), cells] + kit["sram_models"]
    code, lines = run(command, BUILD_SECONDS, os.path.join(sim_dir, "verilate.log"), "verilator")
    if code != 0:
        for line in [line for line in lines if "%Error" in line][:10]:
            print(f"  {line}")
        fail("verilator did not read the gate-level bench")

    # The bench's initial block becomes one coroutine of some 80,000 lines,
    # which the compiler takes minutes to optimize, so it alone is built at -O0.
    # It cannot use the precompiled header then, and includes the plain one.
    bench_objects = []
    for name in sorted(os.listdir(obj_dir)):
        if name.endswith(".cpp") and "__Slow" not in name:
            with open(os.path.join(obj_dir, name)) as handle:
                if "VlCoroutine " in handle.read():
                    bench_objects.append(name[:-4] + ".o")
    makefile = os.path.join(obj_dir, "power_sim.mk")
    with open(makefile, "w") as handle:
        handle.write(f"include {PROBE_PREFIX}.mk\n")
        for target in bench_objects:
            handle.write(f"{target}: OPT_FAST = -O0\n{target}: VK_PCH_I_FAST = -include {PROBE_PREFIX}__pch.h\n")
    make = [tool("make"), "-C", obj_dir, "-f", "power_sim.mk"]
    code, _ = run(make + [f"{PROBE_PREFIX}__pch.h.fast.gch", f"{PROBE_PREFIX}__pch.h.slow.gch"], BUILD_SECONDS,
                  os.path.join(sim_dir, "headers.log"), "precompiled headers")
    if code == 0:
        code, _ = run(make + ["-j", str(args.threads)], BUILD_SECONDS, os.path.join(sim_dir, "build.log"),
                      "compile")
    if code != 0 or not os.path.isfile(binary):
        fail("the gate-level bench did not compile")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary


def simulate(binary, label, name, window, period, sim_dir):
    saif = os.path.join(sim_dir, f"{label}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    command = [binary, f"+test={name}", f"+saif={saif}"] + window + [f"+period_ns={period}"]
    code, lines = run(command, RUN_SECONDS, os.path.join(sim_dir, f"{label}.log"), f"gate-level run {label}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    problems = [line for line in lines if line.startswith(("BENCH FAIL", "POWER ERROR", "%Error"))]
    if code != 0 or problems or not verdicts or verdicts[-1] != "BENCH PASS":
        for line in problems[:5]:
            print(f"  {line}")
        fail(f"run {name} does not pass on the netlist, or its window {label} is not found")
    opened = [line for line in lines if line.startswith("POWER WINDOW OPEN")]
    closed = [line for line in lines if line.startswith("POWER WINDOW CLOSE")]
    marks = [line for line in lines if line.startswith("POWER SAIF")]
    if len(opened) != 1 or len(closed) != 1 or len(marks) != 1 or not os.path.isfile(saif):
        fail(f"run {name} wrote no activity window {label}")
    start_ps, end_ps = (int(word) for word in marks[0].split()[2:4])
    words = (int(opened[0].split()[-1]), int(closed[0].split()[-1]))
    if end_ps <= start_ps:
        fail(f"window {label} of run {name} is empty")
    return saif, start_ps, end_ps, words


def rebase_saif(path, start_ps, end_ps):
    """Verilator counts DURATION and T0 from time zero; both are cut to the window."""
    with open(path) as handle:
        text = handle.read()
    if "(TIMESCALE 1ps)" not in text:
        fail(f"{path} is not in picoseconds")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if duration is None or int(duration.group(1)) != end_ps:
        fail(f"{path} has an unexpected DURATION")
    text = text.replace(duration.group(0), f"(DURATION {end_ps - start_ps})")
    text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {int(match.group(1)) - start_ps})", text)
    with open(path, "w") as handle:
        handle.write(text)


# POWER
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")


def power(args, kit, name, saif, out_dir):
    env = dict(os.environ,
               SRX_POWER_DB=os.path.abspath(args.odb),
               SRX_POWER_SDC=os.path.abspath(args.sdc),
               SRX_POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
               SRX_POWER_SET_RC=kit["set_rc"],
               SRX_POWER_LIBS=" ".join([kit["stdcell_lib"], kit["io_lib"]] + kit["sram_libs"]),
               SRX_POWER_SAIF=saif,
               SRX_POWER_SCOPE=DUT_SCOPE,
               SRX_POWER_REPORT=os.path.join(out_dir, f"{name}.power.rpt"))
    command = [tool("openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "power_ratios.tcl")]
    code, lines = run(command, POWER_SECONDS, os.path.join(out_dir, f"{name}.power.log"), f"power {name}",
                      env=env)
    if code != 0 or any(re.match(r"\[?ERROR", line) for line in lines):
        for line in [line for line in lines if "ERROR" in line][:5]:
            print(f"  {line}")
        fail(f"openroad did not report the power of {name}")
    groups = {}
    origins = {}
    inside = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SRX_POWER"] and len(fields) == 6 and fields[1] in GROUPS:
            groups[fields[1]] = [float(value) for value in fields[2:]]
        elif line == "SRX_ANNOTATION":
            inside = True
        elif line == "SRX_ANNOTATION_END":
            inside = False
        elif inside and len(fields) == 2 and fields[1].isdigit():
            origins[fields[0]] = int(fields[1])
        elif inside:
            fail(f"unread line in the activity annotation of {name}: {line}")
    if sorted(groups) != sorted(GROUPS) or "unannotated" not in origins:
        fail(f"the power report of {name} is incomplete")
    # The report can count more annotated pins than the design has, and its
    # unsigned count of the rest then wraps below zero.
    unannotated = origins["unannotated"]
    if unannotated >= 2 ** 63:
        unannotated -= 2 ** 64
    saif = origins.get("saif", 0)
    if saif + unannotated <= 0:
        fail(f"the power report of {name} counts no pins")
    return groups, (min(saif, saif + unannotated), saif + unannotated)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--spef", help="default: 6_final.spef beside the database if it exists, "
                                       "else parasitics estimated from placement")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typical")
    parser.add_argument("--full-load", default="workload", help="bench run of full load")
    parser.add_argument("--locked", default="locked", help="bench run in locked mode")
    parser.add_argument("--idle", default="idle", help="bench run of the idle schedule")
    parser.add_argument("--idle-max", type=float, default=IDLE_MAX_PCT, help="bar in percent")
    parser.add_argument("--locked-max", type=float, default=LOCKED_MAX_PCT, help="bar in percent")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    if args.spef is None:
        spef = os.path.join(os.path.dirname(args.odb), "6_final.spef")
        args.spef = spef if os.path.basename(args.odb) == "6_final.odb" and os.path.isfile(spef) else ""
    for path in [args.netlist, args.odb, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    kit = kit_paths(args.corner)
    _, _, _, period = bench()
    sim_dir = os.path.join(args.out, "sim")
    power_dir = os.path.join(args.out, f"power_{args.corner}")
    os.makedirs(power_dir, exist_ok=True)
    print(f"netlist {args.netlist}\ndatabase {args.odb}\n"
          f"parasitics {args.spef or 'estimated from placement'}\ncorner {args.corner}")

    # ACTIVITY
    binary = build_model(args, kit, sim_dir)
    windows = {
        "full": (args.full_load, ["+window=words", f"+window_start_word={WINDOW_START_WORD}"]),
        "locked": (args.locked, ["+window=words", f"+window_start_word={WINDOW_START_WORD}"]),
        "scan": (args.idle, ["+window=scan", f"+window_scan={IDLE_SCAN}"]),
        "stopped": (args.idle, ["+window=stopped", f"+window_scan={IDLE_SCAN}", f"+quiet_after={QUIET_AFTER_READS}",
                                f"+quiet_delay={QUIET_DELAY_CYCLES}", f"+quiet_cycles={QUIET_CYCLES}"]),
    }
    with ThreadPoolExecutor(max_workers=min(args.threads, len(windows))) as pool:
        runs = dict(zip(windows, pool.map(lambda label: simulate(binary, label, *windows[label], period, sim_dir),
                                          windows)))
    for label, (saif, start_ps, end_ps, words) in runs.items():
        rebase_saif(saif, start_ps, end_ps)
        print(f"  {label}: {windows[label][0]} from {start_ps / 1e3:.1f} to {end_ps / 1e3:.1f} ns, "
              f"words {words[0]} to {words[1]}")

    # A stopped window must see no stream word, every other window some.
    for label, (_, _, _, words) in runs.items():
        if (words[1] > words[0]) == (label == "stopped"):
            fail(f"window {label} of run {windows[label][0]} sent words {words[0]} to {words[1]}")

    # POWER
    with ThreadPoolExecutor(max_workers=min(args.threads, len(windows))) as pool:
        results = dict(zip(windows, pool.map(lambda label: power(args, kit, label, runs[label][0], power_dir),
                                             windows)))

    # REPORT
    print(f"\n{'window':8} {'run':10} {'length_us':>9} {'annotated':>10} {'seq_mW':>8} {'comb_mW':>8} "
          f"{'clock_mW':>8} {'std_mW':>8} {'macro_mW':>8} {'pad_mW':>8}")
    std_power = {}
    for label, (groups, (annotated, pins)) in results.items():
        length_us = (runs[label][2] - runs[label][1]) / 1e6
        std_power[label] = sum(groups[group][3] for group in ("sequential", "combinational", "clock"))
        print(f"{label:8} {windows[label][0]:10} {length_us:9.1f} {100.0 * annotated / pins:9.1f}% "
              f"{1e3 * groups['sequential'][3]:8.3f} {1e3 * groups['combinational'][3]:8.3f} "
              f"{1e3 * groups['clock'][3]:8.3f} {1e3 * std_power[label]:8.3f} {1e3 * groups['macro'][3]:8.3f} "
              f"{1e3 * groups['pad'][3]:8.3f}")
    poor = [label for label, result in results.items() if result[1][0] < MIN_ANNOTATED_PCT / 100.0 * result[1][1]]
    if poor:
        fail("activity covers too few pins in " + ", ".join(poor) + " (scope or netlist does not match)")
    full = std_power["full"]
    if full <= 0.0:
        fail("full-load standard-cell power is not positive")

    # IDLE SCHEDULE
    scan_ns = (runs["scan"][2] - runs["scan"][1]) / 1e3
    if scan_ns >= IDLE_PERIOD_NS:
        fail(f"the scan takes {scan_ns / 1e3:.1f} us, longer than the idle period")
    idle = (scan_ns * std_power["scan"] + (IDLE_PERIOD_NS - scan_ns) * std_power["stopped"]) / IDLE_PERIOD_NS

    # VERDICT
    ratios = [("idle", idle, args.idle_max), ("locked", std_power["locked"], args.locked_max)]
    print(f"\n{'quantity':14} {'value':>10}")
    print(f"{'P_full':14} {1e3 * full:10.3f} mW")
    print(f"{'P_locked':14} {1e3 * std_power['locked']:10.3f} mW")
    print(f"{'P_scan':14} {1e3 * std_power['scan']:10.3f} mW")
    print(f"{'P_stopped':14} {1e3 * std_power['stopped']:10.3f} mW")
    print(f"{'T_scan':14} {scan_ns / 1e3:10.1f} us of {IDLE_PERIOD_NS / 1e3:.0f} us")
    print(f"{'P_idle':14} {1e3 * idle:10.3f} mW")
    over = []
    for role, value, bar in ratios:
        ratio = 100.0 * value / full
        print(f"{role + ' ratio':14} {ratio:10.1f} %, bar {bar:.0f} %")
        if ratio > bar:
            over.append(f"{role} {ratio:.1f}% over {bar:.0f}%")
    elapsed = time.monotonic() - started
    if over:
        fail(", ".join(over) + f" of full-load standard-cell power ({elapsed:.0f} s)")
    print(f"POWER RATIOS PASS: idle and locked within their bars of {args.full_load} standard-cell power "
          f"at the {args.corner} corner ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
