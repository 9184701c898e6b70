#!/usr/bin/env python3
"""Compare the hand-off Liberty models of pfr_top with the routed block's own timing.

Run as: python3 scripts/compare_views.py --views build/pfr/views --table build/pfr/views/compare_views.tsv
"""
import argparse
import concurrent.futures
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

# Slew at the clock pins and at the other inputs (ps) and load on the outputs (fF) of each timing,
# off the models' grid points. Each load is timed in a session of its own, because the timer keeps an
# output net's reduced parasitics from the first load that it timed.
CONDITIONS = (("15/15/4", 15, 15, 4), ("30/60/4", 30, 60, 4), ("60/240/20", 60, 240, 20))
LOADS = sorted({load for *_, load in CONDITIONS})
TIMEOUT_S = 1800

PORT_TIMING = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(COMPARE_VIEWS)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set tag [string toupper $corner]

if {$side eq "block"} {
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
} elseif {$side eq "single"} {
  read_liberty $views/pfr_top_$corner.lib
  read_verilog $::env(COMPARE_WRAPPER)
  link_design pfr_view
} else {
  define_corners $corner
  read_liberty -corner $corner -max $views/pfr_top_${corner}_late.lib
  read_liberty -corner $corner -min $views/pfr_top_${corner}_early.lib
  read_verilog $::env(COMPARE_WRAPPER)
  link_design pfr_view
}

create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# the resets are asynchronous at the pins and have no hold check, in the block as in its model
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# on-chip variation as the func mode sets it, and as the top sets it on its own cells
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$side eq "block"} {
  set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
  set_timing_derate -early -cell_delay 0.90 $fakerams
  set_timing_derate -late -cell_delay 1.10 $fakerams
}

# the late and early models carry the block's own derates, so the top takes its own off the
# instance as the integration notes say. The single library of release 1.0 took the top's derates.
if {$side eq "model"} {
  foreach kind {cell_delay cell_check} {
    set_timing_derate -early -$kind 1.0 [get_cells u_view]
    set_timing_derate -late -$kind 1.0 [get_cells u_view]
  }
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
if {$side eq "block"} {
  read_spef $views/pfr_top.spef
}

# an input that drives nothing, such as a reserved status bit, has no figure on either side
foreach net [get_nets *] {
  set nets([get_full_name $net]) $net
}
set clock_ports [get_ports {clk ring_clk}]
set data_ports [all_inputs -no_clocks]
foreach {condition clock_slew data_slew load} $::env(COMPARE_CONDITIONS) {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $data_ports
  set_load $load [all_outputs]
  foreach {port name clock} $timed {
    set figures [list [get_property $port slack_max] [get_property $port slack_min]]
    set loads {}
    if {[info exists nets($name)]} {
      set loads [get_pins -quiet -of_objects $nets($name) -filter "direction == input"]
    }
    if {[get_property $port direction] eq "input" && ![llength $loads]} {
      set figures {INF INF}
    }
    puts $table [join [list port $condition $name [get_property $port direction] $clock {*}$figures] "\t"]
  }

  # the block's latency from its registers, the model's as the top's timer reports it
  foreach clock {clk ring_clk} {
    if {$side eq "block"} {
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
      set figures [list [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    } else {
      sta::redirect_string_begin
      report_clock_latency -include_internal_latency -clocks $clock -digits 3
      set report [sta::redirect_string_end]
      if {![regexp {rise -> rise.*?\n *([-0-9.]+) +([-0-9.]+) internal clock latency} $report -> early late]} {
        error "no internal clock latency of $clock in: $report"
      }
      set figures [list 1 $early $late]
    }
    puts $table [join [list latency $condition $clock {*}$figures] "\t"]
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


def liberty_pins(path):
    with open(path) as liberty:
        text = liberty.read()
    if not re.search(r'\bcell\s*\(\s*"?pfr_top"?\s*\)', text):
        fail(f"{path}: no cell pfr_top")
    return set(re.findall(r'\bpin\s*\(\s*"([^"]+)"\s*\)', text))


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


def run_sta(script, side, corner, load, views, wrapper, table, log, threads):
    """One timing session at one load. The model side must read its libraries without a warning."""
    conditions = " ".join(f"{label} {clock_slew} {data_slew} {load}" for label, clock_slew, data_slew, at in CONDITIONS
                          if at == load)
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_VIEWS=views,
                       COMPARE_WRAPPER=wrapper, COMPARE_TABLE=table, COMPARE_CONDITIONS=conditions)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if os.path.exists(table):
        os.remove(table)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return "sta is not installed"
    except subprocess.TimeoutExpired:
        return f"sta on the {side} at {corner} ran past {TIMEOUT_S} s, see {log}"
    if result.returncode != 0:
        return f"sta on the {side} at {corner} ended with {result.returncode}, see {log}"
    with open(log) as output:
        lines = output.read().splitlines()
    errors = [line.strip() for line in lines if line.startswith("Error") or "[ERROR" in line]
    if side != "block":
        errors += [line.strip() for line in lines if line.startswith("Warning")]
    if errors:
        return f"sta on the {side} at {corner}: {errors[0]} (see {log})"
    if not os.path.exists(table):
        return f"sta on the {side} at {corner} wrote no table, see {log}"
    return None


def read_timing(path):
    ports, latency = {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 7:
                ports[(fields[1], fields[2])] = (fields[3], fields[4], number(fields[5]), number(fields[6]))
            elif fields[0] == "latency" and len(fields) == 6:
                if int(fields[3]) == 0:
                    fail(f"{path}: no register on {fields[2]}")
                latency[(fields[1], fields[2])] = (number(fields[4]), number(fields[5]))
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
    parser.add_argument("--single-library", action="store_true",
                        help="time the form of release 1.0, one library pfr_top_<corner>.lib for late and early "
                             "with the top's derates on its arcs")
    parser.add_argument("--threads", type=int, default=4, help="threads of each of the two timing sessions")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    model_side = "single" if args.single_library else "model"
    libraries = {corner: [f"pfr_top_{corner}.lib"] if args.single_library else
                 [f"pfr_top_{corner}_late.lib", f"pfr_top_{corner}_early.lib"] for corner in args.corners}
    for name in ["pfr_top.v", "pfr_top.spef"] + [name for names in libraries.values() for name in names]:
        if not os.path.isfile(os.path.join(views, name)):
            fail(f"missing view {os.path.join(views, name)}")
    output = os.path.dirname(os.path.abspath(args.table))

    ports = netlist_ports(os.path.join(views, "pfr_top.v"))
    names = {name for name, _ in ports}
    for corner in args.corners:
        for library in libraries[corner]:
            pins = liberty_pins(os.path.join(views, library))
            if pins != names:
                fail(f"{library}: pins differ from the netlist's ports: {sorted(pins ^ names)[:8]}")

    rows, misses, summary, latencies = [], [], {}, []
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "port_timing.tcl")
        with open(script, "w") as tcl:
            tcl.write(PORT_TIMING)
        wrapper = os.path.join(work, "pfr_view.v")
        write_wrapper(wrapper, ports)
        sessions = {}
        for side in ("block", model_side):
            for corner in args.corners:
                for load in LOADS:
                    stem = os.path.join(output, f"compare_views_{side}_{corner}_{load:g}ff")
                    sessions[(side, corner, load)] = (stem + ".tsv", stem + ".log")
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            results = [pool.submit(run_sta, script, *key, views, wrapper, table, log, args.threads)
                       for key, (table, log) in sessions.items()]
        for result in results:
            if result.result():
                fail(result.result())

        for corner in args.corners:
            block, block_latency, model, model_latency = {}, {}, {}, {}
            for load in LOADS:
                for side, ports_found, latency_found in (("block", block, block_latency),
                                                         (model_side, model, model_latency)):
                    found = read_timing(sessions[(side, corner, load)][0])
                    ports_found.update(found[0])
                    latency_found.update(found[1])
            for condition, *_ in CONDITIONS:
                for name in sorted(names - UNTIMED):
                    if (condition, name) not in block or (condition, name) not in model:
                        side = "block" if (condition, name) not in block else "model"
                        fail(f"{name} not timed at {corner} {condition} on the {side}")
                    direction, clock = block[(condition, name)][:2]
                    pairs = zip(figures(direction, clock, *block[(condition, name)][2:]),
                                figures(direction, clock, *model[(condition, name)][2:]))
                    for (label, from_block), (_, from_model) in pairs:
                        if from_block is None and from_model is None:
                            rows.append((corner, condition, name, label, "none", "none", "-"))
                            continue
                        if from_block is None or from_model is None:
                            misses.append(f"{corner} {condition} {name} {label}: block {from_block}, model {from_model}")
                            rows.append((corner, condition, name, label, str(from_block), str(from_model), "missing"))
                            continue
                        flattery = optimism(label, from_block, from_model)
                        rows.append((corner, condition, name, label, f"{from_block:.1f}", f"{from_model:.1f}",
                                     f"{flattery:+.1f}"))
                        key = (interface(name), label, corner)
                        if key not in summary or flattery > summary[key][0]:
                            summary[key] = (flattery, name, condition)
                        if flattery > args.tolerance:
                            misses.append(f"{corner} {condition} {name} {label}: block {from_block:.1f}, "
                                          f"model {from_model:.1f} ps")

                # the clock tree builder at the top balances against this latency, so it must match
                # in both directions
                for clock in ("clk", "ring_clk"):
                    if (condition, clock) not in block_latency or (condition, clock) not in model_latency:
                        fail(f"no latency of {clock} at {corner} {condition}")
                    for kind, from_block, from_model in zip(("min", "max"), block_latency[(condition, clock)],
                                                            model_latency[(condition, clock)]):
                        difference = from_model - from_block
                        rows.append((corner, condition, clock, f"latency {kind}", f"{from_block:.1f}",
                                     f"{from_model:.1f}", f"{difference:+.1f}"))
                        latencies.append(f"{corner:3s} {condition:10s} {clock:8s} {kind}  block {from_block:6.1f}  "
                                         f"model {from_model:6.1f}")
                        if abs(difference) > args.tolerance:
                            misses.append(f"{corner} {condition} {clock} latency {kind}: block {from_block:.1f}, "
                                          f"model {from_model:.1f} ps")

    with open(args.table, "w") as table:
        table.write(f"# generated by scripts/compare_views.py from {views}"
                    f"{' (single library)' if args.single_library else ''}; condition is clock slew/input slew (ps)"
                    "/output load (fF); figures in ps; optimism is how much the model flatters the top "
                    "(latency: model minus block)\n")
        table.write("corner\tcondition\tport\tfigure\tblock\tmodel\toptimism\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    labels = ("setup", "hold", "clock-to-output late", "clock-to-output early")
    print("conditions, clock slew/input slew (ps)/output load (fF): " + ", ".join(label for label, *_ in CONDITIONS))
    print("largest optimism of the model over the block, ps, " + "; ".join(f"{label} {corner}" for label in labels
                                                                          for corner in args.corners))
    for group, _ in INTERFACES:
        cells = []
        for label in labels:
            for corner in args.corners:
                found = summary.get((group, label, corner))
                cells.append("-" if found is None else f"{found[0]:+.1f} ({found[1]} at {found[2]})")
        print(f"{group}: " + "; ".join(cells))
    print("clock tree latency, ps (the block's with its derates, the model's as the top's timer reports it)")
    for line in latencies:
        print("  " + line)
    if misses:
        print(f"compare_views: {len(misses)} figures flatter the top by more than {args.tolerance} ps, "
              "or are missing, or latencies differ by more:")
        for miss in misses[:10]:
            print("  " + miss)
        fail(f"{len(misses)} figures, table {args.table}")
    print(f"compare_views: PASS, no figure flatters the top by more than {args.tolerance} ps, table {args.table}")


if __name__ == "__main__":
    main()
