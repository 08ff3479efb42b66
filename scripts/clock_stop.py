#!/usr/bin/env python3
"""Count the root-gated datapath clock's edges while the receiver is idle, in the RTL bench, and plant a stuck enable."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The ECO variant names its own design file, with the patched sources.
DESIGN = os.environ.get("SRX_DESIGN", "design.json")
OUT = os.path.join(ROOT, "build", "checks", "clock_stop")
PROBE_TOP = "clock_probe"
SRAM_CORE_FILES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
BUILD_SECONDS = 1200
COMPILE_NOTE = "verilator --binary, C++ at -O0"
RUN_SECONDS = 600

# IDLE WINDOW
# The idle schedule stops the AFE between search scans (plan, section
# "Operating modes"). The window is the one in which the power-ratio check
# measures stopped power: in the stop after the second scan, from 32 cycles
# after the tenth host read for 960 cycles, where no pin moves. The datapath
# clock behind the root gate must not have a single rising edge there. The
# scan before it is counted too, and must have edges, so that a probe that
# sees no clock at all cannot pass.
IDLE_TEST = "idle"
IDLE_SCAN = 2
QUIET_AFTER_READS = 10
QUIET_DELAY_CYCLES = 32
QUIET_CYCLES = 960

# The kit cells that the RTL places, modelled by their Liberty functions: the
# pads, with the bond pad as a plain port, the clock gate with its latch and
# the clock mux.
CELL_MODELS = """
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
"""

# The probe wraps the bench. Under +fault it holds the root gate's enable at
# 1 from reset on, which is the mutant that leaves the datapath clock free.
PROBE = """
module clock_probe;
  BENCH_TOP tb ();

  int unsigned scan_edges = 0;
  int unsigned stop_edges = 0;
  bit in_scan = 1'b0;
  bit in_stop = 1'b0;
  int unsigned disturbed = 0;

  always @(posedge tb.dut.u_core.clk_dp) begin
    if (in_scan) scan_edges++;
    if (in_stop) stop_edges++;
  end
  always @(tb.spi_cs_n or tb.afe_run) if (in_stop) disturbed++;

  initial begin
    if ($test$plusargs("fault")) begin
      $display("CLOCK FAULT root gate enable held at 1");
      force tb.dut.u_core.root_en = 1'b1;
    end
  end

  initial begin
    wait (tb.rst_n === 1'b1);
    repeat (SCAN - 1) @(negedge tb.afe_run);
    @(posedge tb.afe_run);
    in_scan = 1'b1;
    @(negedge tb.afe_run);
    in_scan = 1'b0;
    repeat (QUIET_AFTER) @(negedge tb.spi_cs_n);
    @(posedge tb.spi_cs_n);
    repeat (QUIET_DELAY) @(posedge tb.osc_clk);
    if (tb.afe_run !== 1'b0) $display("CLOCK ERROR afe_run is high in the stop");
    in_stop = 1'b1;
    repeat (QUIET_CYCLES) @(posedge tb.osc_clk);
    in_stop = 1'b0;
    if (disturbed != 0) $display("CLOCK ERROR spi_cs_n or afe_run moved in the stop window");
    $display("CLOCK EDGES scan %0d stop %0d", scan_edges, stop_edges);
  end
endmodule
"""


def fail(message):
    print(f"CLOCK STOP FAIL: {message}")
    sys.exit(1)


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def run(command, seconds, log_path, what):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {seconds} s (log {log_path})")
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"{what}: {time.monotonic() - started:.0f} s, exit {result.returncode}, log {log_path}")
    return result.returncode, lines


def sources():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    verilog = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    files += [os.path.join(verilog, f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(verilog, name) for name in SRAM_CORE_FILES]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail("missing file: " + ", ".join(missing))
    return design, files


def build(out, threads):
    design, files = sources()
    probe_text = (PROBE.replace("BENCH_TOP", design["bench"]["top"]).replace("SCAN", str(IDLE_SCAN))
                  .replace("QUIET_AFTER", str(QUIET_AFTER_READS)).replace("QUIET_DELAY", str(QUIET_DELAY_CYCLES))
                  .replace("QUIET_CYCLES", str(QUIET_CYCLES)))
    digest = hashlib.sha256((probe_text + CELL_MODELS + COMPILE_NOTE).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    binary = os.path.join(out, "obj_dir", PROBE_TOP)
    stamp = os.path.join(out, "model.sha")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print("RTL bench: up to date")
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    probe = os.path.join(out, "clock_probe.sv")
    cells = os.path.join(out, "cells.v")
    with open(probe, "w") as handle:
        handle.write(probe_text)
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    obj_dir = os.path.join(out, "obj_dir")
    if os.path.isdir(obj_dir):
        shutil.rmtree(obj_dir)
    # The bench's initial block becomes one coroutine of tens of thousands of
    # lines, which the C++ compiler takes many minutes to optimize, and the
    # runs take a second, so the model is compiled without optimization.
    command = [tool("verilator"), "--binary", "--timing", "-j", str(threads), "--threads", "1", "-O3",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--top-module", PROBE_TOP,
               "--Mdir", obj_dir, "-o", PROBE_TOP, probe, cells] + files
    code, lines = run(command, BUILD_SECONDS, os.path.join(out, "build.log"), "verilator")
    if code != 0 or not os.path.isfile(binary):
        for line in [line for line in lines if "%Error" in line][:10]:
            print(f"  {line}")
        fail("the RTL bench did not build")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary


def simulate(binary, out, label, extra):
    code, lines = run([binary, f"+test={IDLE_TEST}"] + extra, RUN_SECONDS, os.path.join(out, f"{label}.log"),
                      f"run {label}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith(("CLOCK ERROR", "%Error"))]
    counts = [line for line in lines if line.startswith("CLOCK EDGES")]
    if errors or len(counts) != 1:
        for line in errors[:5]:
            print(f"  {line}")
        fail(f"run {label}: the idle windows were not found")
    fields = counts[0].split()
    if len(fields) != 6 or fields[2] != "scan" or fields[4] != "stop":
        fail(f"run {label}: unread line {counts[0]}")
    return code, verdicts, int(fields[3]), int(fields[5])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    binary = build(out, args.threads)

    code, verdicts, scan_edges, stop_edges = simulate(binary, out, "design", [])
    if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"run {IDLE_TEST} does not pass on the RTL")
    print(f"design: {scan_edges} datapath clock edges in the scan window, {stop_edges} in the stop window")
    if scan_edges == 0:
        fail("the datapath clock has no edge in the scan window, so the probe does not see it")
    if stop_edges != 0:
        fail(f"the datapath clock has {stop_edges} edges while the receiver is stopped")

    # The planted fault must be seen. The bench itself may pass or fail with it.
    _, _, fault_scan, fault_stop = simulate(binary, out, "fault", ["+fault"])
    print(f"fault, root enable held at 1: {fault_scan} edges in the scan window, {fault_stop} in the stop window")
    if fault_stop == 0:
        fail("the root gate's enable held at 1 leaves the stop window without edges, so the check cannot see it")
    print("CLOCK STOP PASS: the datapath clock stops while the receiver is idle, and the stuck root enable is seen")


if __name__ == "__main__":
    main()
