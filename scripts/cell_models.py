"""Run-time copies of the kit's cell and macro models, and a netlist prepared for Icarus."""
import glob
import os
import re
import signal
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = {
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    "fakeram_256x64": os.path.join(PLATFORM, "verilog", "fakeram_256x64.v"),
    "fakeram7_256x32": os.path.join(PLATFORM, "verilog", "fakeram7_256x32.v"),
    "fakeram7_64x28": os.path.join(REPOSITORY, "rtl", "fakeram7_64x28.sv"),
}


class ModelError(Exception):
    pass


def strip_timing(text):
    """Drop each module's timing section and drive its delayed inputs straight from the pins.

    The sequential cells carry about 18 gates a flop that only qualify timing checks, which Icarus
    ignores, so they only slow the simulation.
    """
    def module(match):
        body = match.group(0)
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
        pins = header.group(1).replace(" ", "").split(",") if header else []
        delayed = [name for name in re.findall(r"\bdelayed_(\w+)", body) if name in pins]
        parts = re.split(r"^\s*// Timing\s*$", body, maxsplit=1, flags=re.M)
        if len(parts) != 2:
            return body
        assigns = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in sorted(set(delayed)))
        return parts[0] + assigns + "endmodule"
    return re.sub(r"^module\b.*?^endmodule", module, text, flags=re.M | re.S)


def write_cell_models(work, clock_to_q_ns=0.02):
    """Write the RVT models again as RVT, LVT and SLVT cells, with a small clock-to-output delay.

    The kit's models have zero delays, so a flop behind a deeper clock branch would see its
    neighbour's new output. The delay on every sequential output keeps shifting in order.
    """
    sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(STDCELL, "empty.v")]
    if len(sources) < 6:
        raise ModelError("cell models missing under %s" % STDCELL)
    os.makedirs(work, exist_ok=True)
    outputs = []
    for source in sources:
        text = strip_timing(open(source).read())
        if "_SEQ_" in source:
            text, delayed = re.subn(r"\bbuf \((Q|QN), ", r"buf #(%g) (\1, " % clock_to_q_ns, text)
            if delayed == 0:
                raise ModelError("no flop output found to delay in %s" % source)
        for flavour in ("R", "L", "SL"):
            name = os.path.join(work, "%s_%s.v" % (os.path.basename(source)[:-2], flavour))
            with open(name, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            outputs.append(name)
    return outputs


def macro_models(netlist_text, work):
    """Models of the macros that the netlist instantiates, as run-time copies in work.

    The kit's models OR a write into the old word and carry a specify block that neither Icarus
    nor Yosys reads, so the copies store the written word and leave the timing checks out. Their
    warning on an unknown address is dropped too, because in shift and before reset it prints
    every cycle.
    """
    found = []
    os.makedirs(work, exist_ok=True)
    for name, path in MACRO_MODELS.items():
        if re.search(r"^\s*%s\s" % name, netlist_text, re.M):
            if not os.path.exists(path):
                raise ModelError("no model for macro %s (%s)" % (name, path))
            if path.endswith(".sv"):
                found.append(path)
                continue
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(path).read(), flags=re.S)
            text = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
            text = re.sub(r"^\s*\$display\(.*\);\s*$", "", text, flags=re.M)
            copy = os.path.join(work, name + ".v")
            open(copy, "w").write(text)
            found.append(copy)
    return found


def run(command, timeout):
    """Run a tool and return its exit code and output, or None on time-out.

    It runs in a session of its own, because iverilog starts the compiler as a child that would
    outlive a kill of iverilog alone.
    """
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=max(1, timeout))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None
    return process.returncode, stdout, stderr


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def top_ports(netlist_text, top):
    """Port names, directions and widths of the top module."""
    match = re.search(r"\bmodule\s+%s\s*[(#].*?endmodule" % re.escape(top), netlist_text, re.S)
    if not match:
        raise ModelError("module %s not found in the netlist" % top)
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
        raise ModelError("no ports read for %s" % top)
    undeclared = sorted(listed - set(ports))
    if undeclared:
        raise ModelError("ports of %s without a declaration: %s" % (top, " ".join(undeclared[:8])))
    return ports


def identifier(text):
    """A net or instance name as written, an escaped name keeping its backslash."""
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


class Netlist:
    """The cells, pins and assigns of a flat netlist as written by the flow."""

    def __init__(self, path, top):
        self.text = open(path).read()
        self.ports = top_ports(self.text, top)
        self.nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", self.text, re.M))
        self.cells = []
        for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", self.text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: identifier(net) for pin, net in re.findall(r"\.(\w+)\(((?:[^(){}]|\{[^{}]*\})*)\)", pins)}
            self.cells.append((master, name, connections))
        self.assigns = [(identifier(left), identifier(right))
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", self.text, re.M)]
        if not self.cells:
            raise ModelError("no cells read from %s" % path)

    def masters(self):
        return {master for master, _, _ in self.cells}

    def check_port_names(self):
        """A port driven through an assign must not also be the name of a cell's net.

        The flow writes an assign when a port's net has another name, and a second net that kept the
        port's name then reads as the port itself, so the two are shorted in every tool that reads
        the netlist.
        """
        assigned = {left for left, _ in self.assigns if re.sub(r"\[\d+\]$", "", left) in self.ports}
        clashes = set()
        for master, name, connections in self.cells:
            for pin, net in connections.items():
                for bit in net.strip("{}").split(","):
                    if bit in assigned:
                        clashes.add("%s at %s of %s %s" % (bit, pin, master, name))
        return sorted(clashes)

    def write_for_icarus(self, path):
        """Write a copy in which every cell whose name is also a net's gets a suffix, since the two
        share one name space in Verilog."""
        clashing = {name for _, name, _ in self.cells if name in self.nets}
        taken = self.nets | {name for _, name, _ in self.cells}

        def rename(match):
            name = match.group(2)
            if name not in clashing:
                return match.group(0)
            new = name + "_cell"
            if new in taken:
                raise ModelError("cannot rename cell %s, %s is taken" % (name, new))
            return match.group(1) + new + match.group(3)

        text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", rename, self.text, flags=re.M)
        open(path, "w").write(text)
        return len(clashing)
