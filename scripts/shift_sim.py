#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain (Icarus, kit cell models)."""
import argparse
import os
import random
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


def fail(message):
    print("SHIFT FAIL: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", default="build/pfr/6_final.v")
parser.add_argument("--chains", default="build/pfr/3_scan_chains.txt", help="stitching record of the scan stage")
parser.add_argument("--top", default="pfr_top")
parser.add_argument("--expect-chains", type=int, default=16)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--work", default="build/shift_sim")
parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and simulation together")
arguments = parser.parse_args()
start = time.time()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail("%s not found on PATH" % tool)
for path in (arguments.netlist, arguments.chains):
    if not os.path.exists(path):
        fail("missing %s" % path)

# the record has a line a chain: chain INDEX CLOCK LENGTH CELL...
chains = []
for number, line in enumerate(open(arguments.chains), 1):
    fields = line.split()
    if not fields:
        continue
    if (fields[0] != "chain" or len(fields) < 5 or not fields[1].isdigit() or not fields[3].isdigit()
            or int(fields[3]) != len(fields) - 4):
        fail("unparsed line %d in %s: %s" % (number, arguments.chains, line.strip()[:80]))
    chains.append({"index": int(fields[1]), "clock": fields[2], "cells": [name.replace("\\", "") for name in fields[4:]]})
indices = sorted(chain["index"] for chain in chains)
if indices != list(range(arguments.expect_chains)):
    fail("the record has chains %s, expected 0 to %d" % (indices, arguments.expect_chains - 1))

try:
    netlist = cell_models.Netlist(arguments.netlist, arguments.top)
except cell_models.ModelError as error:
    fail(str(error))
clashes = netlist.check_port_names()
if clashes:
    fail("a port is shorted to another net of the same name: %s" % "; ".join(clashes))
ports = netlist.ports
for chain in chains:
    chain["scan_in"] = "scan_in[%d]" % chain["index"]
    chain["scan_out"] = "scan_out[%d]" % chain["index"]
for name in sorted({chain["clock"] for chain in chains}) + ["scan_in", "scan_out", arguments.scan_enable]:
    if name not in ports:
        fail("port %s not in %s" % (name, arguments.top))

# chain order in the netlist, through buffers, inverters and assigns
scan_inputs = {}
buffers = {}
for master, name, connections in netlist.cells:
    if master.startswith("SDFH"):
        scan_inputs.setdefault(connections.get("SI"), []).append((name.lstrip("\\"), connections.get("QN")))
    elif re.match(r"(BUF|HB|INV|CKINV)", master):
        buffers.setdefault(connections.get("A"), []).append((connections.get("Y"), int(master.startswith(("INV", "CKINV")))))
for left, right in netlist.assigns:
    buffers.setdefault(right, []).append((left, 0))
flop_count = sum(len(flops) for flops in scan_inputs.values())


def next_stops(net, port):
    """Scan flops and the port that a net reaches through buffers, with the inversions on the way."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            stops.append((port, None, inversions))
        stops += [(flop, output, inversions) for flop, output in scan_inputs.get(net, [])]
        frontier += [(output, inversions ^ inverting) for output, inverting in buffers.get(net, [])]
    return stops


def trace(chain):
    flops = []
    inversions = 0
    net = chain["scan_in"]
    while len(flops) <= flop_count:
        stops = next_stops(net, chain["scan_out"])
        if len(stops) != 1:
            place = "after %s (flop %d)" % (flops[-1], len(flops)) if flops else "at %s" % chain["scan_in"]
            return flops, inversions, "%s %s" % ("forks to %d scan inputs" % len(stops) if stops else "ends", place)
        name, output, more = stops[0]
        inversions ^= more
        if output is None:
            return flops, inversions, ""
        flops.append(name)
        inversions ^= 1
        net = output
    return flops, inversions, "loops"


for chain in chains:
    flops, inversions, chain["traced"] = trace(chain)
    chain["inverted"] = bool(inversions)
    if not chain["traced"] and flops != chain["cells"]:
        position = next((i for i, (a, b) in enumerate(zip(flops, chain["cells"])) if a != b), min(len(flops), len(chain["cells"])))
        chain["traced"] = "differs from the record at flop %d of %d (%s)" % (
            position + 1, len(chain["cells"]), flops[position] if position < len(flops) else "chain ends")

# runs of random length switch the design less often than random bits, and the pattern is still
# aperiodic, so only the chain's own delay repeats it
longest = max(len(chain["cells"]) for chain in chains)
cycles = longest + 100
generator = random.Random(20240607)
patterns = []
for _ in chains:
    bits = []
    value = generator.randint(0, 1)
    while len(bits) < cycles:
        bits += [value] * generator.randint(1, 12)
        value ^= 1
    patterns.append(bits[:cycles])

os.makedirs(arguments.work, exist_ok=True)
memory = os.path.abspath(os.path.join(arguments.work, "patterns.mem"))
with open(memory, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[number][cycle]) for number in reversed(range(len(chains)))) + "\n")

# testbench: clocks of every chain together at 100 MHz, inputs held at zero
lines = ["`timescale 1ns/10ps", "module shift_tb;"]
for name, (direction, width) in sorted(ports.items()):
    kind = "reg" if direction == "input" else "wire"
    lines.append("  %s [%d:0] %s;" % (kind, width - 1, name))
lines.append("  reg [%d:0] pattern [0:%d];" % (len(chains) - 1, cycles - 1))
lines.append("  integer cycle;")
lines.append("  %s dut (%s);" % (arguments.top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
lines.append("  initial begin")
lines.append('    $readmemb("%s", pattern);' % memory)
for name, (direction, width) in sorted(ports.items()):
    if direction == "input":
        lines.append("    %s = 0;" % name)
lines.append("    %s = 1;" % arguments.scan_enable)
for name in ("rst_n", "ring_rst_n"):
    if name in ports:
        lines.append("    %s = 1;" % name)
lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
lines.append("      #2.5;")
samples = " ".join("%b" for _ in chains)
lines.append('      $display("S %%0d %s", cycle, %s);' % (samples, ", ".join(chain["scan_out"] for chain in chains)))
for number, chain in enumerate(chains):
    lines.append("      %s = pattern[cycle][%d];" % (chain["scan_in"], number))
lines.append("      #2.5;")
for clock in sorted({chain["clock"] for chain in chains}):
    lines.append("      %s = 1;" % clock)
lines.append("      #5;")
for clock in sorted({chain["clock"] for chain in chains}):
    lines.append("      %s = 0;" % clock)
lines.append("    end")
lines.append('    $display("E");')
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.work, "shift_tb.v")
open(bench, "w").write("\n".join(lines) + "\n")

# models and a copy of the netlist that Icarus reads
try:
    copy = os.path.join(arguments.work, "netlist.v")
    netlist.write_for_icarus(copy)
    models = cell_models.macro_models(netlist.text, os.path.join(arguments.work, "macros"))
    models += cell_models.write_cell_models(os.path.join(arguments.work, "cells"))
except cell_models.ModelError as error:
    fail(str(error))
missing = sorted(netlist.masters() - cell_models.defined_modules(models))
if missing:
    fail("no model for %d cell types: %s" % (len(missing), " ".join(missing[:8])))

binary = os.path.join(arguments.work, "shift_tb.vvp")
build = cell_models.run(["iverilog", "-g2012", "-o", binary, "-s", "shift_tb", bench, copy] + models,
                        arguments.timeout - (time.time() - start))
if build is None:
    fail("compile took longer than %d s" % arguments.timeout)
if build[0] != 0:
    fail("iverilog: %s" % build[2].strip()[-2000:])
run = cell_models.run(["vvp", "-n", binary], arguments.timeout - (time.time() - start))
if run is None:
    fail("compile and simulation took longer than %d s" % arguments.timeout)
returncode, stdout, stderr = run
if returncode != 0:
    fail("vvp: %s" % (stdout + stderr).strip()[-2000:])

observed = [[] for _ in chains]
ended = False
for line in stdout.splitlines():
    fields = line.split()
    if len(fields) == len(chains) + 2 and fields[0] == "S" and fields[1] == str(len(observed[0])):
        for number in range(len(chains)):
            observed[number].append(fields[2 + number])
    elif fields == ["E"]:
        ended = True
    elif not re.search(r"\$finish called at", line):
        fail("unparsed line in the simulation output: %s" % line[:120])
if not ended or any(len(values) != cycles for values in observed):
    fail("simulation printed %d of %d cycles" % (len(observed[0]), cycles))

# delay and polarity at which each chain output repeats its input
failures = 0
for number, chain in enumerate(chains):
    found = []
    for delay in range(1, cycles - 64):
        compared = observed[number][delay:]
        for inverted in (False, True):
            if all(value == str(patterns[number][cycle] ^ inverted) for cycle, value in enumerate(compared)):
                found.append((delay, inverted))
    length = len(chain["cells"])
    expected = "inverting" if chain["inverted"] else "true"
    if len(found) != 1:
        verdict = "no single delay repeats the pattern (%d matches, %d unknown samples after %d cycles)" % (
            len(found), sum(1 for value in observed[number][length:] if value not in "01"), length)
        passed = False
    else:
        delay, inverted = found[0]
        verdict = "measured %d %s" % (delay, "inverting" if inverted else "true")
        passed = (delay, inverted) == (length, chain["inverted"]) and not chain["traced"]
    if chain["traced"]:
        verdict += ", netlist chain %s" % chain["traced"]
    if passed:
        verdict += ", ok"
    else:
        failures += 1
    print("chain %2d %-8s length %5d %-9s: %s" % (chain["index"], chain["clock"], length, expected, verdict))

elapsed = time.time() - start
if failures:
    fail("%d of %d chains, %d cycles, %.0f s" % (failures, len(chains), cycles, elapsed))
print("SHIFT PASS: %d chains, %d cycles, %.0f s" % (len(chains), cycles, elapsed))
