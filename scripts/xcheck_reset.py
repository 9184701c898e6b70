#!/usr/bin/env python3
"""Four-state Icarus simulation in which no control output may be unknown after either reset."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


def fail(message):
    print("XCHECK FAIL: %s" % message)
    sys.exit(1)


def pairs(text):
    return [tuple(item.split(":")) for item in text.split(",")]


parser = argparse.ArgumentParser(description=__doc__)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="gate-level netlist of the top")
source.add_argument("--rtl", nargs="+", help="RTL files, elaborated by Yosys into generic gates")
source.add_argument("--design", help="design description whose RTL files and top are taken")
parser.add_argument("--top", default="pfr_top")
parser.add_argument("--outputs", default="wr_ready:clk,rb_ready:clk,egr_valid:clk,map_valid:clk,ring_out_valid:ring_clk",
                    help="control outputs and their clocks")
parser.add_argument("--resets", default="rst_n:clk,ring_rst_n:ring_clk", help="active-low resets and their clocks")
parser.add_argument("--periods", default="clk:0.909,ring_clk:10.0", help="clock periods in ns")
parser.add_argument("--work", default="build/xcheck_reset")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

if arguments.design:
    if not os.path.exists(arguments.design):
        fail("missing %s" % arguments.design)
    description = json.load(open(arguments.design))
    arguments.rtl = description["files"]
    arguments.top = description["top"]
outputs = pairs(arguments.outputs)
resets = pairs(arguments.resets)
periods = {clock: float(period) for clock, period in pairs(arguments.periods)}
os.makedirs(arguments.work, exist_ok=True)
platform_lib = os.path.join(cell_models.PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")

# the RTL is elaborated without optimization, so that every if becomes a multiplexer that passes X
if arguments.rtl:
    for path in arguments.rtl:
        if not os.path.exists(path):
            fail("missing %s" % path)
    design = [path for path in arguments.rtl if not os.path.basename(path).startswith("fakeram")]
    script = ["read_liberty -lib %s" % platform_lib]
    # the macros stay black boxes here
    for path in cell_models.macro_models("\n".join(" %s x" % name for name in cell_models.MACRO_MODELS), os.path.join(arguments.work, "macros")):
        if path.endswith(".v"):
            script.append("read_verilog -lib %s" % path)
    script += ["read_verilog -lib -sv rtl/fakeram7_64x28.sv",
               "read_slang %s --top %s" % (" ".join(design), arguments.top),
               "hierarchy -top %s" % arguments.top, "proc", "flatten", "opt_clean",
               "write_verilog -noattr %s" % os.path.join(arguments.work, "elaborated.v")]
    open(os.path.join(arguments.work, "elaborate.ys"), "w").write("\n".join(script) + "\n")
    elaborate = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "elaborate.log"),
                                os.path.join(arguments.work, "elaborate.ys")], capture_output=True, text=True)
    if elaborate.returncode != 0:
        fail("yosys: %s" % (elaborate.stdout + elaborate.stderr).strip()[-2000:])
    netlist_path = os.path.join(arguments.work, "elaborated.v")
else:
    if not os.path.exists(arguments.netlist):
        fail("missing %s" % arguments.netlist)
    netlist_path = arguments.netlist
netlist = open(netlist_path).read()
ports = cell_models.top_ports(netlist, arguments.top)
for name in [name for name, _ in outputs + resets] + list(periods):
    if name not in ports:
        fail("port %s not in %s" % (name, arguments.top))

# testbench: clocks out of phase, data inputs at zero, readies high
lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
for name, (direction, width) in sorted(ports.items()):
    lines.append("  %s [%d:0] %s;" % ("reg" if direction == "input" else "wire", width - 1, name))
lines.append("  %s dut (%s);" % (arguments.top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
lines.append("  reg checking = 0;")
lines.append("  reg [%d:0] in_reset = 0;" % (len(resets) - 1))
for number, (clock, period) in enumerate(sorted(periods.items())):
    lines.append("  initial begin")
    lines.append("    %s = 0;" % clock)
    lines.append("    #%g;" % (0.37 * number * period))
    lines.append("    forever #%g %s = !%s;" % (period / 2, clock, clock))
    lines.append("  end")

# samples on the falling edge of each output's clock
for name, clock in outputs:
    domain = [number for number, (_, reset_clock) in enumerate(resets) if reset_clock == clock]
    lines.append("  integer samples_%s = 0;" % name)
    lines.append("  always @(negedge %s) if (checking) begin" % clock)
    lines.append("    samples_%s = samples_%s + 1;" % (name, name))
    lines.append('    if (^%s === 1\'bx) $display("X %%0t %s %%b", $time, %s);' % (name, name, name))
    if domain:
        lines.append('    if (in_reset[%d] && %s !== 0) $display("L %%0t %s %%b", $time, %s);' % (domain[0], name, name, name))
    lines.append("  end")

lines.append("  task hold_reset(input integer number, input integer cycles);")
lines.append("    begin")
for number, (reset, clock) in enumerate(resets):
    lines.append("      if (number == %d) begin" % number)
    lines.append("        @(negedge %s) %s = 0;" % (clock, reset))
    lines.append("        repeat (4) @(negedge %s);" % clock)
    lines.append("        in_reset[%d] = 1;" % number)
    lines.append("        repeat (cycles) @(negedge %s);" % clock)
    lines.append("        in_reset[%d] = 0;" % number)
    lines.append("        %s = 1;" % reset)
    lines.append("      end")
lines.append("    end")
lines.append("  endtask")

slow = max(periods.values())
lines.append("  initial begin")
for name, (direction, width) in sorted(ports.items()):
    if direction == "input" and name not in periods:
        lines.append("    %s = %s;" % (name, "{%d{1'b1}}" % width if name.endswith("_ready") else "0"))
for reset, _ in resets:
    lines.append("    %s = 0;" % reset)
lines.append('    $display("P power-up");')
lines.append("    #%g;" % (20 * slow))
lines.append("    checking = 1;")
lines.append("    in_reset = {%d{1'b1}};" % len(resets))
lines.append("    #%g;" % (5 * slow))
lines.append("    in_reset = 0;")
for number, (reset, clock) in enumerate(resets):
    lines.append("    @(negedge %s) %s = 1;" % (clock, reset))
lines.append("    #%g;" % (40 * slow))
for number, (reset, clock) in enumerate(resets):
    cycles = max(2, int(5 * slow / periods[clock]))
    lines.append('    $display("P %s alone");' % reset)
    lines.append("    hold_reset(%d, %d);" % (number, cycles))
    lines.append("    #%g;" % (40 * slow))
lines.append('    $display("P end");')
for name, _ in outputs:
    lines.append('    $display("N %s %%0d", samples_%s);' % (name, name))
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.work, "xcheck_tb.v")
open(bench, "w").write("\n".join(lines) + "\n")

sources = [bench, netlist_path] + cell_models.macro_models(netlist, os.path.join(arguments.work, "macros")) + cell_models.write_cell_models(os.path.join(arguments.work, "cells"))
binary = os.path.join(arguments.work, "xcheck_tb.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb"] + sources, capture_output=True, text=True)
if build.returncode != 0:
    fail("iverilog: %s" % build.stderr.strip()[-2000:])
try:
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail("simulation timed out after %d s" % arguments.timeout)
if run.returncode != 0 or "P end" not in run.stdout:
    fail("vvp did not finish: %s" % (run.stdout + run.stderr).strip()[-2000:])

phase = ""
unknown = {}
not_low = {}
samples = {}
for line in run.stdout.splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "P":
        phase = " ".join(fields[1:])
    elif fields[0] == "X":
        unknown.setdefault(fields[2], []).append((phase, fields[1]))
    elif fields[0] == "L":
        not_low.setdefault(fields[2], []).append((phase, fields[1]))
    elif fields[0] == "N":
        samples[fields[1]] = int(fields[2])

failed = False
for name, clock in outputs:
    count = samples.get(name, 0)
    status = "ok"
    if count == 0:
        status = "not sampled"
    elif name in unknown or name in not_low:
        first = (unknown.get(name) or not_low.get(name))[0]
        status = "%d unknown, %d high in reset, first in %s at %s ps" % (
            len(unknown.get(name, [])), len(not_low.get(name, [])), first[0], first[1])
    failed = failed or status != "ok"
    print("%-16s %-9s %7d samples: %s" % (name, clock, count, status))
if failed:
    fail("a control output is unknown after reset, or not low during its reset")
print("XCHECK PASS: %s" % ", ".join(name for name, _ in outputs))
