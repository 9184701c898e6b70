"""Hold a placed database of pfr_top to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py --db build/pfr/3_place.odb --synth build/pfr/1_synth.v
A .def also serves as --db; it is read with the kit's LEFs.
"""
import argparse
import glob
import os
import re
import sys

import odb

PARITY_ORIENT = {0: "MY", 1: "R0", 2: "R180", 3: "MX"}
WEST_PREFIXES = ("clk", "rst_n", "ring_", "wr_", "rb_", "scan_")
SOUTH_PREFIXES = ("st_", "egr_")
NORTH_PREFIXES = ("map_",)
HALO_UM = 2.0
M4_TRACK_OFFSET_NM = 12
M4_TRACK_PITCH_NM = 48
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"):
            odb.read_lef(db, os.path.join(platform, macro + ".lef"))
        odb.read_def(db.getTech(), path)
    if db.getChip() is None:
        sys.exit(f"FAIL load: nothing read from {path}")
    return db.getChip().getBlock()


def synthesized_area(block, path):
    """Cell and macro area of the synthesized netlist, from the masters' LEF sizes as the floorplan counts it."""
    dbu = block.getDbUnitsPerMicron()
    sizes = {}
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            sizes[master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
    area = 0.0
    count = 0
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in sizes:
                area += sizes[found.group(1)]
                count += 1
    if count == 0:
        sys.exit(f"FAIL utilization: no cells read from {path}")
    return area, count


def check_outline(block, dbu, synth):
    core = block.getCoreArea()
    die = block.getDieArea()
    check("core aspect", core.dx() == 2 * core.dy(), f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
    check("die aspect", die.dx() == 2 * die.dy(), f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    check("core height", core.dy() >= 170 * dbu, f"{core.dy() / dbu:.3f} um, at least 170")
    area, count = synthesized_area(block, synth)
    utilization = 100.0 * area / (core.dx() * core.dy() / dbu / dbu)
    check("start utilization", abs(utilization - 53.0) <= 1.0, f"{utilization:.2f}% of {count} synthesized cells and macros, 53 +- 1")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, dbu):
    core = block.getCoreArea()
    macros = macros_of(block)
    check("macro count", len(macros) == 20, f"{len(macros)}")
    grid = block.getTech().getManufacturingGrid()
    site = 54 * dbu // 1000
    row = 270 * dbu // 1000
    parity_boxes = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    parity_west = min(box.xMin() for box in parity_boxes) if parity_boxes else core.xMin()
    check("parity banks in the east 200 um", parity_west >= core.xMax() - 200 * dbu, f"from {parity_west / dbu:.3f} um")
    columns = {}
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        placed = inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED")
        pin = inst.findITerm("rd_out[0]").getBBox()
        pin_centre = (pin.yMin() + pin.yMax()) // 2
        on_grid = (box.xMin() % grid == 0 and box.yMin() % grid == 0 and (box.xMin() - core.xMin()) % site == 0
                   and (pin_centre - M4_TRACK_OFFSET_NM * dbu // 1000) % (M4_TRACK_PITCH_NM * dbu // 1000) == 0)
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        check(f"macro {name} fixed on sites, pins on M4 tracks, inside the core", placed and on_grid and inside,
              f"{inst.getPlacementStatus()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}, pin centre {pin_centre / dbu:.3f}")
        if master == "fakeram_256x128":
            found = re.search(r"bank\W*(\d).*slice\W*(\d)", name)
            bank, slice_ = int(found.group(1)), int(found.group(2))
            check(f"parity {bank}.{slice_} orientation", orient == PARITY_ORIENT[slice_], orient)
            at_edge = box.yMin() - core.yMin() < row if slice_ < 2 else core.yMax() - box.yMax() < row
            check(f"parity {bank}.{slice_} on its edge", at_edge)
            columns.setdefault(bank, []).append((slice_, box))
        elif master == "fakeram_256x64":
            word = re.search(r"u_word_(a|b)", name).group(1)
            check(f"descriptor {word} orientation", orient == {"a": "R0", "b": "MX"}[word], orient)
            check(f"descriptor {word} in the south west", box.xMax() <= parity_west and box.yMax() <= core.yMin() + core.dy() // 2)
        else:
            expected = {"fakeram7_256x32": "MX", "fakeram7_64x28": "R0"}[master]
            check(f"retire {master} orientation", orient == expected, orient)
            check(f"retire {master} in the north west", box.xMax() <= parity_west and box.yMin() >= core.yMin() + core.dy() // 2)
    overlaps = []
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()} and {second.getName()}")
    check("macros overlap nothing", not overlaps, f"{overlaps[:2]}")
    order = [min(box.xMin() for _, box in columns[bank]) for bank in sorted(columns)]
    check("parity banks west to east", order == sorted(order) and len(order) == 4)
    for bank, boxes in columns.items():
        left = [box for slice_, box in boxes if slice_ in (0, 2)]
        right = [box for slice_, box in boxes if slice_ in (1, 3)]
        channel = min(b.xMin() for b in right) - max(b.xMax() for b in left)
        check(f"parity bank {bank} channel", 15 * dbu <= channel <= 17 * dbu, f"{channel / dbu:.3f} um")


def check_halos(block, dbu, legalized):
    halo = int(HALO_UM * dbu) - 1
    boxes = []
    for inst in macros_of(block):
        box = inst.getBBox()
        boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    # global placement leaves cells between the rows, so there the rows, which the detailed placer
    # keeps cells on, are held to the halos instead
    intruders = []
    if legalized:
        shapes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.isPlaced()]
    else:
        shapes = [(row.getName(), row.getBBox()) for row in block.getRows()]
    for name, box in shapes:
        for x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(name)
                break
    kind = "cells" if legalized else "rows"
    check("macro halos", not intruders, f"{len(intruders)} {kind} within {HALO_UM} um of a macro {intruders[:3]}")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check("soft blockages between the parity tiers", len(soft) >= 8, f"{len(soft)}")


def check_pins(block, dbu):
    die = block.getDieArea()
    third = die.dy() / 3
    wrong = []
    clock_y = None
    west_y = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = bterm.getBBox()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            if layers != {"M7"}:
                wrong.append(f"{name} on {sorted(layers)}, not M7")
            continue
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "east"
        center = (box.yMin() + box.yMax()) / 2
        if name.startswith(WEST_PREFIXES):
            expected = "west"
            west_y.append(center)
            if name == "clk":
                clock_y = center
            band = {"rb_": 0, "wr_": 1, "ring_": 2, "scan_": 2}
            for prefix, index in band.items():
                if name.startswith(prefix) and not index * third <= center <= (index + 1) * third:
                    wrong.append(f"{name} outside its third")
        elif name.startswith(SOUTH_PREFIXES):
            expected = "south"
        elif name.startswith(NORTH_PREFIXES):
            expected = "north"
        else:
            expected = "none"
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
        if expected in ("south", "north") and box.xMax() > die.xMin() + die.dx() / 2:
            wrong.append(f"{name} outside the west half")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in ALLOWED_LAYERS:
                    wrong.append(f"{name} on {shape.getTechLayer().getName()}")
    check("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:4]}")
    check("clk lowest on the west edge", clock_y is not None and clock_y == min(west_y))


def clock_source(iterm, memo):
    net = iterm.getNet()
    if net is None:
        return ""
    if net.getName() in memo:
        return memo[net.getName()]
    source = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = bterm.getName()
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            source = clock_source(inst.findITerm("CLK"), memo)
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            source = clock_source(inst.findITerm("A"), memo)
    memo[net.getName()] = source
    return source


def follow(net, inverted_ok=True):
    """Next scan flop or scan output on a chain net, through buffers and inverters."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            return inst
        if re.match(r"(BUF|INV|HB)", master):
            output = [it for it in inst.getITerms() if it.isOutputSignal()]
            if output and output[0].getNet() is not None:
                found = follow(output[0].getNet())
                if found is not None:
                    return found
    return None


def check_chains(block):
    memo = {}
    lengths = {}
    seen = set()
    problems = []
    for index in range(16):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port is not None else None
        clock = "clk" if index < 15 else "ring_clk"
        count = 0
        end = None
        while net is not None:
            step = follow(net)
            if step is None:
                break
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            if step.getName() in seen:
                problems.append(f"chain {index} loops at {step.getName()}")
                break
            seen.add(step.getName())
            count += 1
            source = clock_source(step.findITerm("CLK"), memo)
            if source != clock:
                problems.append(f"chain {index}: {step.getName()} on {source}")
            if re.search(r"(^|[./])u_(reset_)?sync", step.getName()):
                problems.append(f"chain {index}: synchronizer {step.getName()}")
            net = step.findITerm("QN").getNet()
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        lengths[index] = count
    scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    missing = [name for name in scan_flops if name not in seen]
    core = [lengths[i] for i in range(15)]
    check("scan chains", not problems, f"{len(problems)} problems {problems[:3]}")
    check("scan flops all on chains", not missing and len(scan_flops) > 0, f"{len(scan_flops)} scan flops, {len(missing)} off the chains")
    check("core chains balanced", max(core) - min(core) <= 1 and min(core) > 0, f"lengths {min(core)} to {max(core)}, ring chain {lengths[15]}")


def check_layers(block, flow_dir):
    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() not in ALLOWED_LAYERS:
                    high.append(f"{net.getName()} on {layer.getName()}")
                    break
    check("supply wires on M1 to M7", not high, f"{high[:3]}")
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl")) + glob.glob(os.path.join(flow_dir, "*.mk"))):
        with open(path) as source:
            for line in source:
                for layer in re.findall(r"\bM(\d+)\b", line):
                    if ("routing" in line or "ROUTING" in line or "-layer" in line or "-pins" in line) and int(layer) > 7:
                        settings.append(f"{os.path.basename(path)}: {line.strip()}")
    check("flow settings use M1 to M7", not settings, f"{settings[:3]}")
    routing = [line for path in glob.glob(os.path.join(flow_dir, "*.tcl"))
               for line in open(path) if line.startswith("set_routing_layers")]
    check("routing layers set", bool(routing) and all(re.search(r"-signal M\d-M7\b", line) for line in routing), f"{routing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is from global placement, before legalization")
    args = parser.parse_args()
    block = load(args.db)
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, dbu, args.synth)
    check_macros(block, dbu)
    check_halos(block, dbu, not args.global_placement)
    check_pins(block, dbu)
    check_chains(block)
    check_layers(block, args.flow)
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
