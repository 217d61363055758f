#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_faults.py : faults at one partition copy's ports
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BRANCHES = 2
PERIOD_NS = 0.6666
RUN_LIMIT_S = 120

# ============================================================================
# Faults
# ============================================================================
# (port, copy, faulty value). The value is Verilog in which {v} is the
# connection's own expression. Outputs of the copy are taken through a wire,
# so {v} is the copy's own output there.
FAULTS = [
    ("est_data",            1, "'0"),
    ("est_data",            0, "'0"),
    ("est_data",            1, "{v} ^ {{LANES{{16'h0001}}}}"),
    ("state_read_value",    1, "state_read_value[15:0]"),
    ("state_read_value",    0, "state_read_value[31:16]"),
    ("state_read_index",    1, "{v} ^ 5'd1"),
    ("state_write",         1, "1'b0"),
    ("state_write_data",    1, "{v} ^ 16'h0001"),
    ("adapt_a0_enable",     1, "1'b1"),
    ("adapt_a0_enable",     0, "1'b0"),
    ("cal_load_write",      1, "1'b0"),
    ("cal_load_word",       1, "2'd0"),
    ("cal_load_data",       1, "cal_read_data[127:0]"),
    ("cal_store_word",      1, "2'd0"),
    ("cal_store_data",      1, "{v} ^ 128'h1"),
    ("cal_store_data",      0, "{v} ^ (128'h1 << 127)"),
    ("in_valid",            1, "1'b0"),
    ("in_data",             1, "{v} ^ 96'h1"),
    ("in_swap",             1, "1'b0"),
    ("in_swap_armed",       1, "1'b0"),
    ("adapt_weight_shift",  1, "{v} + 5'd1"),
    ("adapt_a0_shift",      0, "{v} + 5'd1"),
    ("adapt_bp_step",       1, "16'd0"),
    ("adapt_bp_gap",        1, "{v} ^ 23'h1000"),
    ("adapt_bp_low",        1, "{v} + 14'd1"),
    ("adapt_bp_high",       1, "{v} - 14'd1"),
    ("adapt_pass_start",    1, "1'b0"),
    ("adapt_sample_valid",  1, "1'b0"),
    ("adapt_sample_x",      1, "12'd0"),
    ("adapt_sample_e",      1, "12'd0"),
    ("adapt_cancel",        1, "1'b0"),
    ("adapt_convert_start", 1, "1'b0"),
    ("adapt_pass_busy",     1, "1'b0"),
    ("adapt_convert_busy",  1, "1'b0"),
    ("adapt_saturated",     1, "1'b0"),
    ("adapt_shadow_ready",  1, "1'b1"),
]

# Both copies raise and drop these in the same cycle, since they take the
# same commands and their sequences do not depend on the data, and the top
# combines them. A copy whose flag sticks at its idle level is therefore
# hidden behind the other copy at every port.
MASKED = {"adapt_pass_busy", "adapt_convert_busy", "adapt_shadow_ready"}

OUTPUT_WIDTHS = {
    "est_data": "LANES*OUT_W",
    "adapt_pass_busy": "1",
    "adapt_convert_busy": "1",
    "adapt_saturated": "1",
    "adapt_shadow_ready": "1",
    "state_read_value": "16",
    "cal_store_data": "128",
}


# ============================================================================
# Faulty copy of the top
# ============================================================================
def plant(text):
    """Every fault of FAULTS in one copy of nlc.sv, chosen by +planted_fault=N
    (1 and up; 0 runs the design as written)."""
    match = re.search(r"^([ \t]*)nlc_branch u_branch \((.*?)\n\s*\);", text, re.S | re.M)
    if not match:
        sys.exit("FAIL partition_faults: no nlc_branch instance u_branch in rtl/nlc.sv")
    indent = match.group(1)
    connections = match.group(2)
    wires = []
    assigns = []
    for port in sorted({fault[0] for fault in FAULTS}):
        found = re.search(rf"\.{port}\s*\((.*)\),?\s*$", connections, re.M)
        if not found:
            sys.exit(f"FAIL partition_faults: u_branch has no connection of {port}")
        own = found.group(1).strip()
        chosen = [(number, copy, value) for number, (name, copy, value) in enumerate(FAULTS, 1) if name == port]
        if port in OUTPUT_WIDTHS:
            wire = f"{port}_copy"
            wires.append(f"{indent}logic [{OUTPUT_WIDTHS[port]}-1:0] {wire};")
            expression = wire
            for number, copy, value in chosen:
                expression = f"(planted_fault == {number} && b == {copy}) ? {value.format(v=wire)} : {expression}"
            assigns.append(f"{indent}assign {own} = {expression};")
            replacement = wire
        else:
            replacement = f"({own})"
            for number, copy, value in chosen:
                replacement = f"(planted_fault == {number} && b == {copy}) ? {value.format(v='(' + own + ')')} : {replacement}"
        start, end = found.span(1)
        connections = connections[:start] + replacement + connections[end:]
    instance = "\n".join(wires) + "\n" + text[match.start():match.end()].replace(match.group(2), connections)
    instance += "\n" + "\n".join(assigns)
    text = text[:match.start()] + "\n" + instance + text[match.end():]

    selector = ("\n  int unsigned planted_fault = 0;\n"
                "  initial if (!$value$plusargs(\"planted_fault=%d\", planted_fault)) planted_fault = 0;\n")
    header = re.search(r"^module nlc\b.*?\);\n", text, re.S | re.M)
    if not header:
        sys.exit("FAIL partition_faults: no module nlc in rtl/nlc.sv")
    return text[:header.end()] + selector + text[header.end():]


# Kit cells that the RTL instantiates, as plain behaviour
CELLS = """
module ICGx2_ASAP7_75t_L(output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module OR2x2_ASAP7_75t_L(output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule
module INVx2_ASAP7_75t_L(output logic Y, input logic A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_L(output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""


# The bench's main process becomes one function of about 300,000 lines,
# which the compiler takes ten minutes to optimize: its file is moved to the
# classes compiled without optimization. It runs once per task call, so the
# runs are hardly slower.
def slow_main_process(classes):
    with open(classes) as handle:
        text = handle.read()
    main_file = "  Vbench___024root__0 \\\n"
    if main_file not in text or "VM_CLASSES_SLOW += \\\n" not in text:
        sys.exit(f"FAIL partition_faults: {classes} lists no Vbench___024root__0")
    text = text.replace(main_file, "", 1)
    text = text.replace("VM_CLASSES_SLOW += \\\n", "VM_CLASSES_SLOW += \\\n" + main_file, 1)
    with open(classes, "w") as handle:
        handle.write(text)


def build(work, threads):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    os.makedirs(rtl)
    files = []
    for name in design["files"]:
        target = os.path.join(rtl, os.path.basename(name))
        with open(os.path.join(ROOT, name)) as handle:
            text = handle.read()
        if os.path.basename(name) == "nlc.sv":
            text = plant(text)
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELLS)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial",
                "unique", "--x-assign", "unique", "--output-groups", str(threads), "--output-split-cfuncs", "1000",
                "--prefix", "Vbench", f"-DNLC_BRANCHES={BRANCHES}", "--top-module", design["bench"]["top"],
                "--Mdir", objects, "-o", "bench", cells] + files + bench
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(verilate, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            slow_main_process(os.path.join(objects, "Vbench_classes.mk"))
            compile_all = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(threads), "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1", "OPT_SLOW=-O0", "OBJCACHE="]
            result = subprocess.run(compile_all, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL partition_faults: the build failed, see {log}")
    return os.path.join(work, "obj", "bench"), design["bench"]["plusargs"]


# ============================================================================
# Runs
# ============================================================================
def run(binary, work, fault, plusargs):
    """Runs the bench's runs in order until one fails; gives the failing run,
    or None when all pass."""
    for plusarg in plusargs:
        name = plusarg.split("=", 1)[-1]
        log = os.path.join(work, "runs", f"fault{fault}_{name}.log")
        command = [binary] + plusarg.split() + [f"+planted_fault={fault}", f"+period_ns={PERIOD_NS}"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=RUN_LIMIT_S)
            with open(log) as handle:
                lines = handle.read().splitlines()
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            passed = result.returncode == 0 and verdicts[-1:] == ["BENCH PASS"]
        except subprocess.TimeoutExpired:
            passed = False
        if not passed:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sim", "bench", "partition_faults"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", type=int, nargs="*", help="fault numbers to run (0 is the design as written)")
    args = parser.parse_args()

    os.makedirs(os.path.join(args.work, "runs"), exist_ok=True)
    binary, plusargs = build(args.work, args.threads)
    numbers = args.only if args.only else range(len(FAULTS) + 1)
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results = dict(zip(numbers, pool.map(lambda n: run(binary, args.work, n, plusargs), numbers)))

    failures = 0
    masked = 0
    print(f"{'fault':>5}  {'port':<20} {'copy':>4}  {'value':<34} result")
    for number in numbers:
        if number == 0:
            port, copy, value = "(none)", "-", "as written"
        else:
            port, copy, value = FAULTS[number - 1]
        caught = results[number]
        if number == 0:
            verdict = "all runs pass" if caught is None else f"FAILS in {caught}"
            failures += caught is not None
        elif caught:
            verdict = f"caught by {caught}"
        elif port in MASKED:
            verdict = "not caught, masked by the other copy"
            masked += 1
        else:
            verdict = "NOT CAUGHT"
            failures += 1
        print(f"{number:>5}  {port:<20} {copy:>4}  {value:<34} {verdict}")
    if failures:
        print(f"FAIL partition_faults: {failures} of {len(list(numbers))} results wrong, logs in {args.work}/runs")
        return 1
    print(f"PASS partition_faults: every fault caught at BRANCHES = {BRANCHES}, but {masked} masked by the other copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
