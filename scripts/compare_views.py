#!/usr/bin/env python3
"""Compare the hand-off Liberty models of pfr_top with the routed block's own timing.

Run as: python3 scripts/compare_views.py --views build/pfr/views --table build/pfr/views/compare_views.tsv
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("ss", "ff")
PERIOD_PS = {"clk": 909.0, "ring_clk": 10000.0}
UNTIMED = {"clk", "ring_clk", "scan_en"}
INTERFACES = (
    ("write ingress", re.compile(r"^wr_")),
    ("read-back", re.compile(r"^rb_")),
    ("program status", re.compile(r"^st_")),
    ("program egress", re.compile(r"^egr_")),
    ("map updates", re.compile(r"^map_")),
    ("register ring", re.compile(r"^ring_(in|out)_")),
    ("scan", re.compile(r"^scan_")),
    ("resets", re.compile(r"^(rst_n|ring_rst_n)$")),
)

PORT_TIMING = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(COMPARE_VIEWS)
set corner $::env(COMPARE_CORNER)
set tag [string toupper $corner]

if {$::env(COMPARE_SIDE) eq "block"} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/pfr_top.v
  link_design pfr_top
} else {
  read_liberty $views/pfr_top_$corner.lib
  read_verilog $::env(COMPARE_WRAPPER)
  link_design pfr_view
}

create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]

# the resets are asynchronous at the pins and have no hold check, in the block as in its model
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# on-chip variation as the func mode sets it, on the model's arcs as the top would set it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$::env(COMPARE_SIDE) eq "block"} {
  set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
  set_timing_derate -early -cell_delay 0.90 $fakerams
  set_timing_derate -late -cell_delay 1.10 $fakerams
}

set table [open $::env(COMPARE_TABLE) w]
set timed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en}} continue
  set clock [expr {[regexp {^(ring_in_|ring_out_|ring_rst_n$|scan_in\[15\]$|scan_out\[15\]$)} $name] ? "ring_clk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend timed $port $name $clock
}
if {$::env(COMPARE_SIDE) eq "block"} {
  read_spef $views/pfr_top.spef
}

# an input that drives nothing, such as a reserved status bit, has no figure on either side
foreach net [get_nets *] {
  set nets([get_full_name $net]) $net
}
foreach {port name clock} $timed {
  set figures [list [get_property $port slack_max] [get_property $port slack_min]]
  set loads {}
  if {[info exists nets($name)]} {
    set loads [get_pins -quiet -of_objects $nets($name) -filter "direction == input"]
  }
  if {[get_property $port direction] eq "input" && ![llength $loads]} {
    set figures {INF INF}
  }
  puts $table [join [list port $name [get_property $port direction] $clock {*}$figures] "\t"]
}

if {$::env(COMPARE_SIDE) eq "block"} {
  foreach clock {clk ring_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $table [join [list latency $clock [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] "\t"]
  }
}
close $table
"""


def fail(message):
    sys.exit(f"compare_views: FAIL {message}")


def netlist_ports(path):
    """(name, direction) of every port bit, from the module header of the view netlist."""
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend((f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step))
            elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z]\w*\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        fail(f"no ports found in {path}")
    return ports


def liberty_model(path):
    """Pin names and the clock tree path figures of clk and ring_clk from the model."""
    with open(path) as liberty:
        text = liberty.read()
    pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    latency = {}
    for clock in ("clk", "ring_clk"):
        block = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
        if not block:
            fail(f"{path}: no pin {clock}")
        for kind in ("min", "max"):
            arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)" % kind,
                            block.group(1))
            if not arc:
                fail(f"{path}: no {kind}_clock_tree_path rise on {clock}")
            latency[(clock, kind)] = float(arc.group(1))
    return pins, latency


def write_wrapper(path, ports):
    buses = {}
    for name, direction in ports:
        base, _, bit = name.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    lines = ["module pfr_view (" + ", ".join(buses) + ");"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("  pfr_top u_view (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def run_sta(script, side, corner, views, wrapper, table, log):
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_VIEWS=views,
                       COMPARE_WRAPPER=wrapper, COMPARE_TABLE=table)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"sta on the {side} at {corner} ended with {result.returncode}, see {log}")
    with open(log) as output:
        errors = [line.strip() for line in output if line.startswith("Error") or "[ERROR" in line]
    if errors:
        fail(f"sta on the {side} at {corner}: {errors[0]} (see {log})")
    if not os.path.exists(table):
        fail(f"sta on the {side} at {corner} wrote no table, see {log}")


def read_timing(path):
    ports, latency = {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 6:
                ports[fields[1]] = (fields[2], fields[3], number(fields[4]), number(fields[5]))
            elif fields[0] == "latency" and len(fields) == 5:
                if int(fields[2]) == 0:
                    fail(f"{path}: no register on {fields[1]}")
                latency[fields[1]] = (number(fields[3]), number(fields[4]))
            else:
                fail(f"{path}: unreadable line {line.strip()!r}")
    return ports, latency


def number(text):
    if text in ("INF", "-INF"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"not a number: {text!r}")


def figures(direction, clock, setup_slack, hold_slack):
    """Setup and hold requirement at an input, or late and early clock-to-output at an output, in ps."""
    period = PERIOD_PS[clock]
    late = None if setup_slack is None else period - setup_slack
    if direction == "input":
        return (("setup", late), ("hold", None if hold_slack is None else -hold_slack))
    return (("clock-to-output late", late), ("clock-to-output early", hold_slack))


def optimism(label, from_block, from_model):
    """How much the model flatters the top: a smaller setup or hold requirement, an earlier late or a
    later early clock-to-output than the block's own."""
    if label == "clock-to-output early":
        return from_model - from_block
    return from_block - from_model


def interface(name):
    for label, pattern in INTERFACES:
        if pattern.match(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/pfr/views")
    parser.add_argument("--table", required=True, help="per-port table to write (tab-separated)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest optimism of the model accepted on any figure, in ps")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    for name in ["pfr_top.v", "pfr_top.spef"] + [f"pfr_top_{corner}.lib" for corner in args.corners]:
        if not os.path.isfile(os.path.join(views, name)):
            fail(f"missing view {os.path.join(views, name)}")
    output = os.path.dirname(os.path.abspath(args.table))

    ports = netlist_ports(os.path.join(views, "pfr_top.v"))
    names = {name for name, _ in ports}
    rows, misses, summary, latencies = [], [], {}, []
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "port_timing.tcl")
        with open(script, "w") as tcl:
            tcl.write(PORT_TIMING)
        wrapper = os.path.join(work, "pfr_view.v")
        write_wrapper(wrapper, ports)
        for corner in args.corners:
            library = os.path.join(views, f"pfr_top_{corner}.lib")
            pins, model_latency = liberty_model(library)
            if pins != names:
                fail(f"{library}: pins differ from the netlist's ports: {sorted(pins ^ names)[:8]}")
            sides = {}
            for side in ("block", "model"):
                table = os.path.join(output, f"compare_views_{side}_{corner}.tsv")
                log = os.path.join(output, f"compare_views_{side}_{corner}.log")
                run_sta(script, side, corner, views, wrapper, table, log)
                sides[side] = read_timing(table)
            (block, block_latency), (model, _) = sides["block"], sides["model"]
            for name in sorted(names - UNTIMED):
                if name not in block or name not in model:
                    fail(f"{name} not timed at {corner} on the {'block' if name not in block else 'model'}")
                direction, clock = block[name][0], block[name][1]
                pairs = zip(figures(direction, clock, *block[name][2:]), figures(direction, clock, *model[name][2:]))
                for (label, from_block), (_, from_model) in pairs:
                    if from_block is None and from_model is None:
                        rows.append((corner, name, label, "none", "none", "-"))
                        continue
                    if from_block is None or from_model is None:
                        misses.append(f"{corner} {name} {label}: block {from_block}, model {from_model}")
                        rows.append((corner, name, label, str(from_block), str(from_model), "missing"))
                        continue
                    flattery = optimism(label, from_block, from_model)
                    rows.append((corner, name, label, f"{from_block:.1f}", f"{from_model:.1f}", f"{flattery:+.1f}"))
                    key = (interface(name), label, corner)
                    if key not in summary or flattery > summary[key][0]:
                        summary[key] = (flattery, name)
                    if flattery > args.tolerance:
                        misses.append(f"{corner} {name} {label}: block {from_block:.1f}, model {from_model:.1f} ps")
            for clock in ("clk", "ring_clk"):
                for kind, from_block in zip(("min", "max"), block_latency[clock]):
                    from_model = model_latency[(clock, kind)]
                    rows.append((corner, clock, f"latency {kind}", f"{from_block:.1f}", f"{from_model:.1f}",
                                 f"{from_model - from_block:+.1f}"))
                    latencies.append(f"{corner:6s}  {clock:8s}  {kind}  block {from_block:6.1f}  model {from_model:6.1f}")

    with open(args.table, "w") as table:
        table.write(f"# generated by scripts/compare_views.py from {views}; figures in ps; optimism is how much "
                    "the model flatters the top (latency: model minus block)\n")
        table.write("corner\tport\tfigure\tblock\tmodel\toptimism\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    labels = ("setup", "hold", "clock-to-output late", "clock-to-output early")
    print("largest optimism of the model over the block, ps, " + " ".join(f"{label} {corner}" for label in labels
                                                                          for corner in args.corners))
    for group, _ in INTERFACES:
        cells = []
        for label in labels:
            for corner in args.corners:
                found = summary.get((group, label, corner))
                cells.append("-" if found is None else f"{found[0]:+.1f} ({found[1]})")
        print(f"{group}: " + "; ".join(cells))
    print("clock tree latency, ps (block with 5% OCV, model's clock tree path without)")
    for line in latencies:
        print("  " + line)
    if misses:
        print(f"compare_views: {len(misses)} figures flatter the top by more than {args.tolerance} ps or are missing:")
        for miss in misses[:10]:
            print("  " + miss)
        fail(f"{len(misses)} figures, table {args.table}")
    print(f"compare_views: PASS, no figure flatters the top by more than {args.tolerance} ps, table {args.table}")


if __name__ == "__main__":
    main()
