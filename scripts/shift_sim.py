#!/usr/bin/env python3
"""Scan shift simulation of the final netlist through every chain (Icarus, kit cell models)."""
import argparse
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


def fail(message):
    print("SHIFT FAIL: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", default="build/pfr/6_final.v")
parser.add_argument("--chains", default="build/pfr/3_scan_chains.txt", help="stitching record")
parser.add_argument("--top", default="pfr_top")
parser.add_argument("--expect-chains", type=int, default=16)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--work", default="build/shift_sim")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

for path in (arguments.netlist, arguments.chains):
    if not os.path.exists(path):
        fail("missing %s" % path)
netlist = open(arguments.netlist).read()
# the flow's record has a line a chain: chain INDEX CLOCK LENGTH CELL...
if arguments.chains.endswith(".json"):
    chains = json.load(open(arguments.chains)).get("chains")
else:
    chains = []
    for line in open(arguments.chains):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 4 or int(fields[3]) != len(fields) - 4:
            fail("unparsed line in %s: %s" % (arguments.chains, line.strip()[:80]))
        chains.append({"index": int(fields[1]), "clock": fields[2], "cells": fields[4:]})
if not chains or len(chains) != arguments.expect_chains:
    fail("the stitching record has %d chains, expected %d" % (len(chains or []), arguments.expect_chains))

ports = cell_models.top_ports(netlist, arguments.top)
clocks = sorted({chain["clock"] for chain in chains})
for chain in chains:
    chain.setdefault("scan_in", "scan_in[%d]" % chain["index"])
    chain.setdefault("scan_out", "scan_out[%d]" % chain["index"])
    if not chain.get("cells"):
        fail("chain %d has no cells in the record" % chain["index"])
    for key in ("scan_in", "scan_out"):
        base = re.sub(r"\[\d+\]$", "", chain[key])
        if base not in ports:
            fail("chain %d: port %s not in %s" % (chain["index"], chain[key], arguments.top))
for name in clocks + [arguments.scan_enable]:
    if name not in ports:
        fail("port %s not in %s" % (name, arguments.top))

# every flop of a chain inverts, since the scan flops have only QN, unless the record says otherwise
for chain in chains:
    chain["length"] = len(chain["cells"])
    chain["inverted"] = chain.get("inverted", chain["length"] % 2 == 1)

cycles = max(chain["length"] for chain in chains) + 200
generator = random.Random(20240607)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

os.makedirs(arguments.work, exist_ok=True)
with open(os.path.join(arguments.work, "patterns.mem"), "w") as handle:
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
lines.append('    $readmemb("%s", pattern);' % os.path.abspath(os.path.join(arguments.work, "patterns.mem")))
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
for clock in clocks:
    lines.append("      %s = 1;" % clock)
lines.append("      #5;")
for clock in clocks:
    lines.append("      %s = 0;" % clock)
lines.append("    end")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.work, "shift_tb.v")
open(bench, "w").write("\n".join(lines) + "\n")

models = cell_models.write_cell_models(os.path.join(arguments.work, "cells"))
sources = [bench, arguments.netlist] + cell_models.macro_models(netlist, os.path.join(arguments.work, "macros")) + models
binary = os.path.join(arguments.work, "shift_tb.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "shift_tb"] + sources,
                       capture_output=True, text=True)
if build.returncode != 0:
    fail("iverilog: %s" % build.stderr.strip()[-2000:])
try:
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail("simulation timed out after %d s" % arguments.timeout)
if run.returncode != 0:
    fail("vvp: %s" % run.stderr.strip()[-2000:])

observed = [[] for _ in chains]
for line in run.stdout.splitlines():
    if line.startswith("S "):
        fields = line.split()
        for number in range(len(chains)):
            observed[number].append(fields[2 + number])
if any(len(values) != cycles for values in observed):
    fail("simulation printed %d of %d cycles" % (len(observed[0]), cycles))

# find the delay and polarity at which the chain output repeats its input
failures = 0
for number, chain in enumerate(chains):
    found = []
    for delay in range(1, cycles - 64):
        compared = observed[number][delay:]
        for inverted in (False, True):
            if all(value == str(patterns[number][cycle] ^ inverted) for cycle, value in enumerate(compared)):
                found.append((delay, inverted))
    if len(found) != 1:
        failures += 1
        unknown = sum(1 for value in observed[number][chain["length"]:] if value not in "01")
        print("chain %2d %-8s length %5d: no single delay repeats the pattern (%d matches, %d unknown samples after fill)"
              % (chain["index"], chain["clock"], chain["length"], len(found), unknown))
        continue
    delay, inverted = found[0]
    verdict = "ok" if (delay, inverted) == (chain["length"], chain["inverted"]) else "WRONG"
    if verdict != "ok":
        failures += 1
    print("chain %2d %-8s length %5d measured %5d, %s (expected %s): %s"
          % (chain["index"], chain["clock"], chain["length"], delay, "inverting" if inverted else "true",
             "inverting" if chain["inverted"] else "true", verdict))

if failures:
    fail("%d of %d chains" % (failures, len(chains)))
print("SHIFT PASS: %d chains, %d cycles" % (len(chains), cycles))
