#!/usr/bin/env python3
"""Four-state Icarus simulation in which no control output may be unknown after either reset."""
import argparse
import json
import os
import re
import shutil
import sys
import time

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
parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and simulation together")
arguments = parser.parse_args()
start = time.time()

for tool in ["iverilog", "vvp"] + (["yosys"] if arguments.netlist is None else []):
    if shutil.which(tool) is None:
        fail("%s not found on PATH" % tool)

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
    script += ["read_verilog -lib -sv %s" % cell_models.MACRO_MODELS["fakeram7_64x28"],
               "read_slang %s --top %s" % (" ".join(design), arguments.top),
               "hierarchy -top %s" % arguments.top, "proc", "flatten", "opt_clean",
               "write_verilog -noattr %s" % os.path.join(arguments.work, "elaborated.v")]
    open(os.path.join(arguments.work, "elaborate.ys"), "w").write("\n".join(script) + "\n")
    elaborate = cell_models.run(["yosys", "-q", "-l", os.path.join(arguments.work, "elaborate.log"),
                                 os.path.join(arguments.work, "elaborate.ys")], arguments.timeout)
    if elaborate is None:
        fail("yosys took longer than %d s" % arguments.timeout)
    if elaborate[0] != 0:
        fail("yosys: %s" % (elaborate[1] + elaborate[2]).strip()[-2000:])
    netlist_path = os.path.join(arguments.work, "elaborated.v")
    netlist = open(netlist_path).read()
    try:
        ports = cell_models.top_ports(netlist, arguments.top)
    except cell_models.ModelError as error:
        fail(str(error))
    cells = None
else:
    if not os.path.exists(arguments.netlist):
        fail("missing %s" % arguments.netlist)
    try:
        cells = cell_models.Netlist(arguments.netlist, arguments.top)
    except cell_models.ModelError as error:
        fail(str(error))
    clashes = cells.check_port_names()
    if clashes:
        fail("a port is shorted to another net of the same name: %s" % "; ".join(clashes))
    netlist_path = os.path.join(arguments.work, "netlist.v")
    try:
        cells.write_for_icarus(netlist_path)
    except cell_models.ModelError as error:
        fail(str(error))
    netlist = cells.text
    ports = cells.ports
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

try:
    models = cell_models.macro_models(netlist, os.path.join(arguments.work, "macros"))
    models += cell_models.write_cell_models(os.path.join(arguments.work, "cells"))
except cell_models.ModelError as error:
    fail(str(error))
if cells is not None:
    missing = sorted(cells.masters() - cell_models.defined_modules(models))
    if missing:
        fail("no model for %d cell types: %s" % (len(missing), " ".join(missing[:8])))
binary = os.path.join(arguments.work, "xcheck_tb.vvp")
build = cell_models.run(["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb", bench, netlist_path] + models,
                        arguments.timeout - (time.time() - start))
if build is None:
    fail("compile took longer than %d s" % arguments.timeout)
if build[0] != 0:
    fail("iverilog: %s" % build[2].strip()[-2000:])
run = cell_models.run(["vvp", "-n", binary], arguments.timeout - (time.time() - start))
if run is None:
    fail("compile and simulation took longer than %d s" % arguments.timeout)
returncode, stdout, stderr = run
if returncode != 0 or "P end" not in stdout:
    fail("vvp did not finish: %s" % (stdout + stderr).strip()[-2000:])

phase = ""
unknown = {}
not_low = {}
samples = {}
for line in stdout.splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "P":
        phase = " ".join(fields[1:])
    elif fields[0] == "X":
        unknown.setdefault(fields[2], []).append((phase, fields[1]))
    elif fields[0] == "L":
        not_low.setdefault(fields[2], []).append((phase, fields[1]))
    elif fields[0] == "N" and len(fields) == 3 and fields[2].isdigit():
        samples[fields[1]] = int(fields[2])
    elif not re.search(r"\$finish called at", line):
        fail("unparsed line in the simulation output: %s" % line[:120])

failed = False
for name, clock in outputs:
    count = samples.get(name, 0)
    status = "ok"
    if count == 0:
        status = "not sampled"
    elif name in unknown or name in not_low:
        first = (unknown.get(name) or not_low.get(name))[0]
        status = "%d unknown, %d not low in reset, first in %s at %s ps" % (
            len(unknown.get(name, [])), len(not_low.get(name, [])), first[0], first[1])
    failed = failed or status != "ok"
    print("%-16s %-9s %7d samples: %s" % (name, clock, count, status))
if failed:
    fail("a control output is unknown after reset, or not low during its reset (%.0f s)" % (time.time() - start))
print("XCHECK PASS: %s, %.0f s" % (", ".join(name for name, _ in outputs), time.time() - start))
