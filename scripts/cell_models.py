"""Run-time copies of the kit's cell models for Icarus simulations of the netlist."""
import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
MACRO_MODELS = {
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    "fakeram_256x64": os.path.join(PLATFORM, "verilog", "fakeram_256x64.v"),
    "fakeram7_256x32": os.path.join(PLATFORM, "verilog", "fakeram7_256x32.v"),
    "fakeram7_64x28": "rtl/fakeram7_64x28.sv",
}


def write_cell_models(work, clock_to_q_ns=0.02):
    """Write the RVT models again as LVT and SLVT cells, with a small clock-to-output delay.

    The kit's models have zero delays, so a flop behind a deeper clock branch would see its
    neighbour's new output. The delay on every sequential output keeps shifting in order.
    """
    sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(STDCELL, "empty.v")]
    if len(sources) < 6:
        raise SystemExit("cell models missing under %s" % STDCELL)
    os.makedirs(work, exist_ok=True)
    outputs = []
    for source in sources:
        text = open(source).read()
        if "_SEQ_" in source:
            text = re.sub(r"\bbuf \((Q|QN), ", r"buf #(%g) (\1, " % clock_to_q_ns, text)
        for flavour in ("R", "L", "SL"):
            name = os.path.join(work, "%s_%s.v" % (os.path.basename(source)[:-2], flavour))
            with open(name, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            outputs.append(name)
    return outputs


def macro_models(netlist_text, work):
    """Models of the macros that the netlist instantiates, as run-time copies in work.

    The kit's models OR a write into the old word and carry a specify block that neither Icarus
    nor Yosys reads, so the copies store the written word and leave the timing checks out.
    """
    found = []
    os.makedirs(work, exist_ok=True)
    for name, path in MACRO_MODELS.items():
        if re.search(r"^\s*%s\s" % name, netlist_text, re.M):
            if not os.path.exists(path):
                raise SystemExit("no model for macro %s (%s)" % (name, path))
            if path.endswith(".sv"):
                found.append(path)
                continue
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(path).read(), flags=re.S)
            text = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
            copy = os.path.join(work, name + ".v")
            open(copy, "w").write(text)
            found.append(copy)
    return found


def top_ports(netlist_text, top):
    """Port names, directions and widths of the top module."""
    match = re.search(r"\bmodule\s+%s\s*[(#].*?endmodule" % re.escape(top), netlist_text, re.S)
    if not match:
        raise SystemExit("module %s not found in the netlist" % top)
    body = match.group(0)
    header = re.match(r"module\s+\S+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
    listed = {name.strip() for name in header.group(1).split(",")} if header else set()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = [int(value) for value in width.strip("[]").split(":")]
            size = abs(high - low) + 1
        for name in names.split(","):
            if name.strip() in listed:
                ports.setdefault(name.strip(), (direction, size))
    if not ports:
        raise SystemExit("no ports read for %s" % top)
    return ports
