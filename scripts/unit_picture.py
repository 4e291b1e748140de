#!/usr/bin/env python3
# Pictures of a placed or routed level: standard cells by unit, or the top's clock tree by branch
# python3 scripts/unit_picture.py --picture units|clock DATABASE.odb PICTURE.png
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TOP_UNITS = [
    ("receiver", "sequencer receiver (u_receiver)", 0x4e9bff),
    ("config", "configuration decoder (u_config)", 0xffc83d),
    ("event_former", "event former (u_event_former)", 0xff8c1a),
    ("arbiter", "output arbiter and decoder port slice (u_arbiter)", 0xf0467d),
    ("readback", "readback (u_readback)", 0xb483ff),
    ("kernel_ctrl", "kernel controllers (gen_column[N].u_kernel_ctrl)", 0x3ddc84),
    ("history_ctrl", "history controllers (gen_column[N].u_history_ctrl)", 0x2ad4d4),
    ("clock", "clock tree (clkbuf, clkpad, clkbal, clkgrt, clkspine, clkload, core_clock)", 0xffffff),
    ("hold", "hold buffers (hold*)", 0xb6f24a),
    ("scan_enable", "scan-enable tree (buffers from the scan_en port)", 0xff4df0),
    ("spare", "spare cells (spare_*)", 0xff3030),
    ("other", "other (repair and port buffers, ties, clock muxes, SRAM clock gates, reset synchronizer)", 0x8a93a0),
]

LANE_UNITS = [
    ("capture", "capture FIFO and its synchronizers (u_capture)", 0x4e9bff),
    ("control", "lane control and weight register (u_control)", 0xffc83d),
    ("integrator", "integrator array (u_integrator)", 0x2ad4d4),
    ("classifier", "classifier (u_classifier)", 0xf0467d),
    ("tracker", "tracker (u_tracker)", 0xff8c1a),
    ("registers", "lane registers and readback (u_registers)", 0xb483ff),
    ("clock", "clock tree (clkbuf, clkload)", 0xffffff),
    ("hold", "hold buffers (hold*)", 0xb6f24a),
    ("scan_enable", "scan-enable tree (buffers from the scan_en port)", 0xff4df0),
    ("spare", "spare cells (spare_*)", 0xff3030),
    ("other", "other (repair and port buffers, ties, reset synchronizers)", 0x8a93a0),
]

# lane pins by the unit that they serve, and the label of each group on its edge
LANE_PINS = [
    (re.compile(r"^adc_"), "capture", "converter bus"),
    (re.compile(r"^kernel_data"), "control", "kernel data"),
    (re.compile(r"^ctl_"), "control", None),
    (re.compile(r"^cfg_"), "registers", "configuration"),
    (re.compile(r"^res_"), "classifier", "results"),
]

BRANCHES = [
    ("root", "core clock mux and its root net", 0xffffff),
    ("registers", "register tree (clkbuf_regs_delay_*, clkbuf_*_core_clock, clkbal_* and clkgrtbal_* pads)", 0x2ad4d4),
    ("lanes", "lane branch (clkbuf_lanes*, clkbuf_u_lane*, pads) to the lanes' core_clk", 0xffd23f),
    ("srams", "SRAM branch (clkbuf_srams*, clkspine_srams*, pads, u_*_ram*.u_clock_gate) to the SRAMs' clk", 0xff8c1a),
    ("scan", "scan legs (clkbuf_scan_*, pads) to the converter clock muxes and on to the lanes' adc_clk", 0xff4df0),
]

# clock branch of a tree cell, by the first rule that matches its name; other cells keep their driver's branch
BRANCH_RULES = [
    (re.compile(r"^clkbuf_scan_"), "scan"),
    (re.compile(r"^clkbuf_lanes|^clkbuf_u_lane"), "lanes"),
    (re.compile(r"^clkbuf_srams|^clkspine_srams|u_clock_gate\.u_icg$"), "srams"),
    (re.compile(r"^clkbuf_regs_delay|^clkbuf_.*core_clock"), "registers"),
]

SYNTHESIZED = re.compile(r"^_\d+_$")
# Propagation skips nets wider than this, such as resets and configuration fan-outs.
FANOUT_LIMIT = 32


# cells that the flow adds, by name, for both levels
def added_cell_class(name):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"clkbuf|clkpad|clkbal|clkgrt|clkspine|clkload", name) or "core_clock" in name:
        return "clock"
    if name.startswith("scan_en"):
        return "scan_enable"
    return None


def top_unit_of(name):
    name = name.replace("\\", "")
    added = added_cell_class(name)
    if added:
        return added
    for prefix in ("receiver", "config", "event_former", "arbiter", "readback"):
        if name.startswith("u_" + prefix + "."):
            return prefix
    match = re.match(r"gen_column\[\d+\]\.u_(kernel|history)_ctrl\.", name)
    if match:
        return match.group(1) + "_ctrl"
    if SYNTHESIZED.match(name):
        return None
    return "other"


def lane_unit_of(name):
    name = name.replace("\\", "")
    added = added_cell_class(name)
    if added:
        return added
    match = re.match(r"u_(capture|control|integrator|classifier|tracker|registers)[./]", name)
    if match:
        return match.group(1)
    if SYNTHESIZED.match(name):
        return None
    return "other"


# The lane is drawn narrower, since it stands twice as tall as it is wide.
LEVELS = {
    "qrd_top": {"units": TOP_UNITS, "unit_of": top_unit_of, "lanes": 4, "macros": 8, "pins": None, "width": 1000,
                "columns": 2},
    "qrd_lane": {"units": LANE_UNITS, "unit_of": lane_unit_of, "lanes": 0, "macros": 0, "pins": LANE_PINS,
                 "width": 460, "columns": 1},
}


def microns(value, block):
    return round(value / block.getDbUnitsPerMicron(), 4)


def box_of(rect, block):
    return [microns(rect.xMin(), block), microns(rect.yMin(), block), microns(rect.xMax(), block),
            microns(rect.yMax(), block)]


def centre_of(iterm, block):
    rect = iterm.getBBox()
    return [microns((rect.xMin() + rect.xMax()) / 2, block), microns((rect.yMin() + rect.yMax()) / 2, block)]


def read_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        sys.exit(f"error: {path} holds no block")
    if block.getName() not in LEVELS:
        sys.exit(f"error: {path} holds {block.getName()}, not one of {', '.join(LEVELS)}")
    return block


def signal_net(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK", "RESET", "SCAN")


def floorplan(block):
    design = block.getName()
    lanes = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        entry = {"name": inst.getName(), "master": master.getName(), "box": box_of(inst.getBBox(), block)}
        (lanes if master.getName() == "qrd_lane" else macros).append(entry)
    expected = (LEVELS[design]["lanes"], LEVELS[design]["macros"])
    if (len(lanes), len(macros)) != expected:
        sys.exit(f"error: expected {expected[0]} lanes and {expected[1]} SRAMs in {design}, found {len(lanes)} and "
                 f"{len(macros)}")
    blockages = [box_of(blockage.getBBox(), block) for blockage in block.getBlockages() if not blockage.isSoft()]
    return {"die": box_of(block.getDieArea(), block), "lanes": sorted(lanes, key=lambda entry: entry["name"]),
            "macros": sorted(macros, key=lambda entry: entry["name"]), "blockages": blockages}


def standard_cells(block):
    cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") \
                or master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cells.append(inst)
    if unplaced or not cells:
        sys.exit(f"error: {block.getName()} has {unplaced} unplaced standard cells and {len(cells)} placed ones")
    return cells


# unit of each synthesized cell
# Only registers keep their hierarchical names in the flat netlist, so a synthesized cell takes the unit that most
# of the labelled cells it feeds belong to, wave by wave back from the registers, and then, for what is left, the
# unit of the cells that feed it. Repair and hold buffers pass the wave on but keep their own class.
def infer_units(cells, unit_of, scan_tree):
    label = {}
    named = {}
    for inst in cells:
        unit = "scan_enable" if inst.getName() in scan_tree else unit_of(inst.getName())
        named[inst.getName()] = unit
        if unit not in (None, "other", "hold", "clock", "scan_enable", "spare"):
            label[inst.getName()] = unit
    by_name = {inst.getName(): inst for inst in cells}

    def passes(name):
        return name in by_name and named[name] in (None, "other", "hold")

    def wave(frontier, neighbours):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for neighbour in neighbours(by_name[name]):
                    if neighbour not in label and passes(neighbour):
                        votes[neighbour][label[name]] += 1
            frontier = []
            for neighbour, counter in votes.items():
                label[neighbour] = counter.most_common(1)[0][0]
                frontier.append(neighbour)

    def drivers(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and signal_net(net) and net.getITermCount() <= FANOUT_LIMIT + 1:
                driver = net.getFirstOutput()
                if driver is not None:
                    yield driver.getInst().getName()

    def loads(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and signal_net(net) and net.getITermCount() <= FANOUT_LIMIT + 1:
                for load in net.getITerms():
                    if load.isInputSignal():
                        yield load.getInst().getName()

    wave([name for name in label if name in by_name], drivers)
    wave([name for name in label if name in by_name], loads)

    units = {}
    inferred = collections.Counter()
    for inst in cells:
        name = inst.getName()
        unit = named[name]
        if unit is None:
            unit = label.get(name, "other")
            inferred[unit] += 1
        units[name] = unit
    return units, inferred


# buffers and inverters driven from the scan_en port, whatever the repair named them
def scan_enable_tree(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        sys.exit(f"error: {block.getName()} has no connected scan_en port")
    tree = set()
    nets = [port.getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getName() in tree \
                    or not re.match(r"(BUF|INV)", inst.getMaster().getName()):
                continue
            tree.add(inst.getName())
            nets.extend(output.getNet() for output in inst.getITerms()
                        if output.isOutputSignal() and output.getNet() is not None)
    return tree


def extract_units(block):
    level = LEVELS[block.getName()]
    cells = standard_cells(block)
    units, inferred = infer_units(cells, level["unit_of"], scan_enable_tree(block))
    boxes = collections.defaultdict(list)
    for inst in cells:
        boxes[units[inst.getName()]].append(box_of(inst.getBBox(), block))
    counts = {unit: len(boxes[unit]) for unit, _, _ in level["units"]}
    spare_groups = set()
    for inst in cells:
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            spare_groups.add(match.group(1))
    for unit, label, _ in level["units"]:
        print(f"{label}: {counts[unit]} cells, {inferred[unit]} of them by connection")
    print(f"spare groups: {len(spare_groups)}")
    return {"cells": boxes, "counts": counts, "inferred": dict(inferred), "spare_groups": len(spare_groups)}


# pins by the unit that they serve, for a level that lists them
def extract_pins(block):
    rules = LEVELS[block.getName()]["pins"]
    if rules is None:
        return {"pins": []}
    pins = []
    groups = collections.Counter()
    for bterm in block.getBTerms():
        unit, group = "other", None
        for pattern, rule_unit, rule_group in rules:
            if pattern.search(bterm.getName()):
                unit, group = rule_unit, rule_group
                break
        for bpin in bterm.getBPins():
            pins.append({"box": box_of(bpin.getBBox(), block), "unit": unit, "group": group})
        groups[unit] += 1
    for unit, count in sorted(groups.items()):
        print(f"{unit} pins: {count}")
    return {"pins": pins}


# routed shapes of one net, vias left out
def wire_shapes(net, block):
    import odb

    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                shapes.append(box_of(shape.shape, block))
    return shapes


# clock tree
# The tree is traced from the core_clk port through every cell whose output drives a clock net, so that each pad
# and repair buffer gets the branch that it actually sits on, whatever its name.
def extract_clock(block):
    design = block.getName()
    port = block.findBTerm("core_clk")
    if port is None or port.getNet() is None:
        sys.exit(f"error: {design} has no connected core_clk port")
    branch_of = {}
    buffers = []
    lines = []
    sinks = []
    wires = []
    routed = 0
    seen_nets = set()
    queue = collections.deque([(port.getNet(), None, "root")])
    while queue:
        net, driver, branch = queue.popleft()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        if driver is None:
            start = [microns(port.getBBox().xMin(), block), microns(port.getBBox().yMin(), block)]
        else:
            start = centre_of(driver, block)
        shapes = wire_shapes(net, block)
        if shapes:
            wires.extend({"box": box, "branch": branch} for box in shapes)
            routed += 1
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            name = inst.getName()
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                       and iterm.getNet().getSigType() == "CLOCK"]
            master = inst.getMaster()
            if outputs and not master.isBlock() and name not in branch_of:
                own = branch if driver is not None else "root"
                for pattern, rule_branch in BRANCH_RULES:
                    if pattern.search(name):
                        own = rule_branch
                        break
                branch_of[name] = own
                buffers.append({"name": name, "box": box_of(inst.getBBox(), block), "branch": own})
                for output in outputs:
                    queue.append((output.getNet(), output, own))
                line_branch = own if own != "root" else branch
            else:
                line_branch = branch
                if master.isBlock():
                    kind = "macro"
                elif re.match(r"clkload", name):
                    kind = "cell"
                    buffers.append({"name": name, "box": box_of(inst.getBBox(), block), "branch": branch})
                else:
                    kind = "register"
                sinks.append({"at": centre_of(load, block), "branch": branch, "kind": kind})
            if not shapes:
                lines.append({"from": start, "to": centre_of(load, block), "branch": line_branch})

    if not buffers or not any(sink["kind"] == "register" for sink in sinks):
        sys.exit(f"error: no clock tree with registers found under core_clk in {design}")
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    unreached = [net.getName() for net in clock_nets if net.getId() not in seen_nets]
    counts = {name: {"buffers": 0, "registers": 0, "macro pins": 0} for name, _, _ in BRANCHES}
    for entry in buffers:
        counts[entry["branch"]]["buffers"] += 1
    for entry in sinks:
        if entry["kind"] == "register":
            counts[entry["branch"]]["registers"] += 1
        elif entry["kind"] == "macro":
            counts[entry["branch"]]["macro pins"] += 1
    prefixes = collections.Counter((re.sub(r"\d+", "N", entry["name"]), entry["branch"]) for entry in buffers)
    for (prefix, branch), count in sorted(prefixes.items()):
        print(f"{branch:10s} {prefix} {count}")
    for name, figures in counts.items():
        print(f"{name}: {figures['buffers']} cells, {figures['registers']} register pins, "
              f"{figures['macro pins']} lane and SRAM pins")
    print(f"{len(seen_nets)} nets traced from core_clk, {routed} of them routed, {len(unreached)} clock nets not "
          f"reached: {' '.join(sorted(unreached))}")
    return {"buffers": buffers, "lines": lines, "wires": wires, "sinks": sinks, "counts": counts,
            "nets": len(seen_nets), "routed": routed}


def extract(arguments):
    block = read_block(arguments.database)
    geometry = {"picture": arguments.picture, "design": block.getName(),
                "database": os.path.basename(arguments.database), **floorplan(block)}
    if arguments.picture == "units":
        geometry.update(extract_units(block))
        geometry.update(extract_pins(block))
    elif block.getName() == "qrd_top":
        geometry.update(extract_clock(block))
    else:
        sys.exit(f"error: the clock picture follows the branches of qrd_top only, not {block.getName()}")
    with open(arguments.geometry, "w") as stream:
        json.dump(geometry, stream)


# line under the legend
def note_of(geometry):
    design = geometry["design"]
    if geometry["picture"] == "units" and design == "qrd_lane":
        return (f"{design} from {geometry['database']}. Synthesis keeps every module whole, so each cell keeps its "
                f"unit's name. Cells at the lane's own level ({sum(geometry['inferred'].values()):,} here) are shown "
                f"in the unit of the registers that they feed, or else of the cells that feed them. Pins stand "
                f"outside the edge in the colour of the unit that they serve.")
    if geometry["picture"] == "units":
        return (f"{design} from {geometry['database']}. Red hatch: hard placement blockage. Only registers keep "
                f"their unit's name through synthesis, so the other {sum(geometry['inferred'].values()):,} "
                f"synthesized cells are shown in the unit of the registers that they feed, or else of the cells "
                f"that feed them.")
    if geometry["routed"] == geometry["nets"]:
        drawn = "Routed wires are drawn for every net"
    elif geometry["routed"] == 0:
        drawn = "Flight lines run from each clock driver to its loads"
    else:
        drawn = (f"Routed wires are drawn for {geometry['routed']} of {geometry['nets']} nets, flight lines for "
                 f"the rest")
    return (f"{design} from {geometry['database']}, traced from the core_clk port. {drawn}. Squares are clock "
            f"cells, dots register clock pins, rings the lanes' and SRAMs' clock pins. Red hatch: hard "
            f"placement blockage.")


# rendering, inside KLayout with its Qt bindings
def render(geometry_path, picture_path, width):
    import pya

    with open(geometry_path) as stream:
        geometry = json.load(stream)
    design = geometry["design"]
    level = LEVELS[design]
    die = geometry["die"]
    margin = 12
    scale = (width - 2 * margin) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    entries = level["units"] if geometry["picture"] == "units" else BRANCHES
    columns = level["columns"] if geometry["picture"] == "units" else 1
    row_height = 19
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(12)
    note = note_of(geometry)
    wrapped = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignTop.to_i() | pya.Qt.TextWordWrap.to_i()
    note_height = pya.QFontMetrics(font).boundingRect(pya.QRect(0, 0, width - 2 * margin, 1000), wrapped, note).height
    note_rows = max(2, -(-note_height // row_height))
    legend_rows = (len(entries) + columns - 1) // columns + note_rows
    pins = geometry.get("pins", [])
    # Pins stand outside the die edge as ticks, with their groups' labels beyond them.
    tick = 8
    pin_band = tick + row_height if pins else 0
    die_top = margin + pin_band
    height = die_top + die_height + pin_band + margin + legend_rows * row_height + margin

    def point(x, y):
        return pya.QPointF(margin + (x - die[0]) * scale, die_top + (die[3] - y) * scale)

    def rect(box):
        return pya.QRectF(point(box[0], box[3]), point(box[2], box[1]))

    def colour(value, alpha=255):
        return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff, alpha)

    centred = pya.Qt.AlignCenter.to_i()
    left = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i()

    def pen(value, line_width=1.0, alpha=255):
        return pya.QPen(pya.QBrush(colour(value, alpha)), line_width)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(colour(0x14171c))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setFont(font)

    # die, lanes, macros and channels
    painter.setPen(pen(0x5a626e, 1))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(rect(die))
    painter.setPen(pya.Qt.NoPen)
    for entry in geometry["lanes"] + geometry["macros"]:
        painter.setBrush(pya.QBrush(colour(0x262b33)))
        painter.drawRect(rect(entry["box"]))
    for box in geometry["blockages"]:
        painter.setBrush(pya.QBrush(colour(0xd04040, 150), pya.Qt.BDiagPattern))
        painter.drawRect(rect(box))

    # standard cells by unit
    # Cells are drawn without antialiasing, since their blended edges would only make the file larger. Spare cells
    # come last, outlined and at least two rows high, so that they stay visible among the dense units.
    if geometry["picture"] == "units":
        painter.setRenderHint(pya.QPainter.Antialiasing, False)
        for unit, _, value in sorted(level["units"], key=lambda entry: entry[0] == "spare"):
            painter.setBrush(pya.QBrush(colour(value)))
            least = 1.6
            if unit == "spare":
                painter.setPen(pen(0x000000, 1))
                least = 3.2
            for box in geometry["cells"].get(unit, []):
                cell = rect(box)
                centre = cell.center()
                cell_width = max(least, cell.width)
                cell_height = max(least, cell.height)
                painter.drawRect(pya.QRectF(centre.x - cell_width / 2, centre.y - cell_height / 2, cell_width,
                                            cell_height))
            painter.setPen(pya.Qt.NoPen)
        painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # clock lines, register tree first so that the branches stay on top
    else:
        order = [name for name, _, _ in BRANCHES]
        values = {name: value for name, _, value in BRANCHES}
        for branch in ["registers", "root", "lanes", "srams", "scan"]:
            thin = branch == "registers"
            painter.setPen(pya.Qt.NoPen)
            painter.setBrush(pya.QBrush(colour(values[branch], 150 if thin else 255)))
            for wire in geometry["wires"]:
                if wire["branch"] != branch:
                    continue
                segment = rect(wire["box"])
                centre = segment.center()
                thickness = 0.9 if thin else 2.0
                segment_width = max(thickness, segment.width)
                segment_height = max(thickness, segment.height)
                painter.drawRect(pya.QRectF(centre.x - segment_width / 2, centre.y - segment_height / 2,
                                            segment_width, segment_height))
            for line in geometry["lines"]:
                if line["branch"] != branch:
                    continue
                painter.setPen(pen(values[branch], 0.8 if thin else 2.2, 100 if thin else 240))
                painter.drawLine(point(*line["from"]), point(*line["to"]))
        for sink in geometry["sinks"]:
            centre = point(*sink["at"])
            if sink["kind"] == "macro":
                painter.setPen(pen(values[sink["branch"]], 2.0))
                painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
                painter.drawEllipse(centre, 4.5, 4.5)
            else:
                painter.setPen(pya.Qt.NoPen)
                painter.setBrush(pya.QBrush(colour(values[sink["branch"]], 190)))
                painter.drawEllipse(centre, 1.0, 1.0)
        painter.setPen(pen(0x000000, 0.8))
        for buffer in sorted(geometry["buffers"], key=lambda entry: order.index(entry["branch"])):
            painter.setBrush(pya.QBrush(colour(values[buffer["branch"]])))
            box = rect(buffer["box"])
            centre = box.center()
            side = max(4.0, box.width, box.height)
            painter.drawRect(pya.QRectF(centre.x - side / 2, centre.y - side / 2, side, side))

    # pins and the labels of their groups
    unit_colours = {unit: value for unit, _, value in level["units"]}
    spans = {}
    painter.setPen(pya.Qt.NoPen)
    for pin in pins:
        box = rect(pin["box"])
        centre = box.center()
        edge = min((centre.y - die_top, "north"), (die_top + die_height - centre.y, "south"),
                   (centre.x - margin, "west"), (width - margin - centre.x, "east"))[1]
        if edge in ("north", "south"):
            y = centre.y - tick if edge == "north" else centre.y
            mark = pya.QRectF(centre.x - 0.75, y, 1.5, tick)
        else:
            x = centre.x - tick if edge == "west" else centre.x
            mark = pya.QRectF(x, centre.y - 0.75, tick, 1.5)
        painter.setBrush(pya.QBrush(colour(unit_colours[pin["unit"]])))
        painter.drawRect(mark)
        if pin["group"] and edge in ("north", "south"):
            low, high = spans.get((pin["group"], edge), (centre.x, centre.x))
            spans[(pin["group"], edge)] = (min(low, centre.x), max(high, centre.x))
    painter.setPen(pen(0xe8edf2))
    for (group, edge), (low, high) in spans.items():
        y = margin if edge == "north" else die_top + die_height + tick
        painter.drawText(pya.QRectF(low - 60, y, high - low + 120, row_height), centred, group)

    # outlines and labels
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    for entry in geometry["lanes"] + geometry["macros"]:
        painter.setPen(pen(0xc8d0da, 1.2))
        box = rect(entry["box"])
        painter.drawRect(box)
        painter.setPen(pen(0xe8edf2))
        if entry["master"] == "qrd_lane":
            painter.drawText(box, centred, f"{entry['name']}\nqrd_lane")
        else:
            painter.save()
            painter.translate(box.center())
            painter.rotate(-90)
            label = entry["name"].replace(".u_ram", "")
            painter.drawText(pya.QRectF(-box.height / 2, -box.width / 2, box.height, box.width),
                             centred, f"{label}\n{entry['master']}")
            painter.restore()

    # legend
    top = die_top + die_height + pin_band + margin
    column_width = (width - 2 * margin) / columns
    counts = geometry["counts"]

    def amount(number, noun):
        return f"{number:,} {noun}" + ("" if number == 1 else "s")

    for index, (name, label, value) in enumerate(entries):
        x = margin + (index % columns) * column_width
        y = top + (index // columns) * row_height
        painter.setPen(pen(0x000000, 0.8))
        painter.setBrush(pya.QBrush(colour(value)))
        painter.drawRect(pya.QRectF(x, y + 3, 12, 12))
        if geometry["picture"] == "units":
            figure = amount(counts[name], "cell")
            if name == "spare":
                figure += " in " + amount(geometry["spare_groups"], "group")
        else:
            figure = amount(counts[name]["buffers"], "cell")
            if counts[name]["registers"]:
                figure += ", " + amount(counts[name]["registers"], "register")
            if counts[name]["macro pins"]:
                figure += ", " + amount(counts[name]["macro pins"], "pin")
        painter.setPen(pen(0xe8edf2))
        painter.drawText(pya.QRectF(x + 18, y, width - margin - x - 18, row_height), left, f"{label}: {figure}")
    y = top + (legend_rows - note_rows) * row_height
    painter.setPen(pen(0xaab2bc))
    painter.drawText(pya.QRectF(margin, y + 2, width - 2 * margin, note_rows * row_height), wrapped, note)
    painter.end()

    # palette
    # The picture is saved with a palette of its own colours, each in eight steps from the background for the
    # blended edges of lines and text. A dense lane then takes about a tenth of its size in full colour.
    background = 0x14171c
    drawn = [value for _, _, value in entries] + [0x000000, 0x5a626e, 0x262b33, 0xd04040, 0xc8d0da, 0xe8edf2,
                                                  0xaab2bc]
    table = []
    for value in dict.fromkeys(drawn):
        for step in range(9):
            channels = [(background >> shift & 0xff) + ((value >> shift & 0xff) - (background >> shift & 0xff))
                        * step // 8 for shift in (16, 8, 0)]
            table.append(0xff000000 | channels[0] << 16 | channels[1] << 8 | channels[2])
    table = list(dict.fromkeys(table))
    image = image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
    if not image.save(picture_path, "PNG"):
        sys.exit(f"error: could not write {picture_path}")


def run(command, **options):
    result = subprocess.run(command, **options)
    if result.returncode != 0:
        sys.exit(f"error: {command[0]} failed with exit code {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Picture of qrd_top or qrd_lane from a database")
    parser.add_argument("--picture", choices=("units", "clock"), required=True)
    parser.add_argument("--width", type=int, help="picture width in pixels, by default the level's own")
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        sys.exit(f"error: no database {arguments.database}")
    for tool in ("openroad", "klayout"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")

    # The picture is drawn into a temporary file and moved into place, so a failed run leaves no output.
    script = os.path.abspath(__file__)
    with tempfile.TemporaryDirectory() as folder:
        geometry = os.path.join(folder, "geometry.json")
        picture = os.path.join(folder, "picture.png")
        run(["openroad", "-python", "-no_splash", "-exit", script, "--extract", arguments.picture,
             arguments.database, geometry])
        width = arguments.width
        if width is None:
            with open(geometry) as stream:
                width = LEVELS[json.load(stream)["design"]]["width"]
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        run(["klayout", "-z", "-nc", "-rx", "-r", script, "-rd", f"geometry={geometry}", "-rd", f"png={picture}",
             "-rd", f"width={width}"], env=environment)
        if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
            sys.exit(f"error: no picture drawn for {arguments.database}")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        shutil.move(picture, arguments.output)
    print(f"wrote {arguments.output}")


# KLayout passes its values as globals, OpenROAD its arguments on the command line.
if "geometry" in globals() and "png" in globals():
    render(geometry, png, int(width))
elif len(sys.argv) > 1 and sys.argv[1] == "--extract":
    extract(argparse.Namespace(picture=sys.argv[2], database=sys.argv[3], geometry=sys.argv[4]))
elif __name__ == "__main__":
    main()
