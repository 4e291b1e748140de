# Area, cell-mix and IR-split targets of a finished level, run as: openroad -python -exit scripts/check_targets.py ARGS
import argparse
import csv
import hashlib
import json
import math
import os
import sys

import odb

START_UTILIZATION = 62.0
# A 0.27 um step of the lane's 1:2 outline moves its starting utilization by about half a point.
LANE_START_UTILIZATION = (61.0, 62.0)
LANE_OUTLINE_UM = (66.96, 133.92)
SPARE_PREFIX = "spare_"
SPARE_SHARE_PCT = (0.8, 1.25)
MAX_GAP_UM = 8.0
MAX_SLVT_PCT = 28.0
MAX_HOLD_PCT = {"lane": 8.0, "top": 10.0}
IR_SHARE_PCT = {"lane": 1.0, "top": 2.0}
MAX_IR_PCT = 3.0
LANE_MACRO = "qrd_lane"
DESIGNS = {"lane": "qrd_lane", "top": "qrd_top"}
LANES = 4
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

DEFINITIONS = {
    "start utilization": "Standard-cell area at the floorplan, spare cells included, over the core area less every "
                         "macro with its halo. The lane's outline is the smallest 1:2 outline on the 0.27 um grid "
                         "that holds its cells at 62 %, which puts its utilization between 61 and 62 %. The top has "
                         "no target, since its die follows from the row of lanes.",
    "spare cells": "Cells named spare_*, at most 1.25 % and at least 0.8 % of the standard-cell area of the final "
                   "database, and the same cells of the same masters in the same places and orientations as at the "
                   "floorplan.",
    "lane outline": "Die of the lane's floorplan and final databases, exactly 66.96 x 133.92 um, the outline frozen at "
                    "RTL freeze that the top places its lanes by.",
    "die at 62 %": "Die whose core holds the final standard cells at 62 % and the macros with their halos, at the "
                   "actual core's aspect ratio and margins. For the top it is a lower bound, since the lanes and "
                   "macro columns set its shape.",
    "die with lanes at 62 %": "Top die with each lane shrunk or grown to its own die at 62 %, from the lane's "
                              "sign-off figures, and the band, channels, columns and strips kept as they are.",
    "lane channels": "Plain gap between adjacent lane instances, at most 8 um.",
    "macro channels": "Plain gap between the macros over one lane and those over the next, at most 8 um.",
    "slvt share": "Standard cells whose master ends in _SL over all standard cells of this level. Taps, fill and "
                  "decaps are left out, tie cells count, and a hardened block is counted at its own level.",
    "hold buffers": "Area of the cells that hold repair inserted (named hold*) over the standard-cell area of this "
                    "level, physical-only cells left out.",
    "hold buffers at scan inputs": "Hold buffers whose chain ends only at SI pins of scan flops. A chain is a hold "
                                   "buffer that another cell drives, with the hold buffers that it drives in turn, "
                                   "and its endpoints are found through combinational cells to the first register, "
                                   "macro or output port. The share is over the same cell area as hold buffers.",
    "hold buffers at lane inputs": "Hold buffers whose chain ends only at input pins of qrd_lane instances.",
    "hold buffers at SRAM inputs": "Hold buffers whose chain ends only at input pins of fakeram instances.",
    "hold buffers at crossings": "Hold buffers whose chain ends only at data pins of registers that either are the "
                                 "first stage of a synchronizer (stage1_q) or take a clock other than a register "
                                 "that launches into the chain. Clocks are traced back to the ports through "
                                 "buffers, clock gates and the functional input of each clock mux. Launches from "
                                 "ports and lane outputs have no clock in the netlist, so those chains count as "
                                 "register inputs.",
    "hold buffers at register inputs": "Hold buffers whose chain ends only at data pins of registers that take the "
                                       "launching registers' clock.",
    "hold buffers at other pins": "Hold buffers whose chain ends only at other pins: scan enables, clock gate "
                                  "enables, asynchronous set and reset pins and output ports.",
    "hold buffers at several classes": "Hold buffers whose chain ends at pins of more than one of the classes above. "
                                       "Hold repair moves onto its buffer every load whose hold slack is under its "
                                       "margin, so more than one class may need the delay.",
    "hold buffers without endpoint": "Hold buffers whose chain reaches no register, macro or port, for example "
                                     "unconnected ones.",
    "hold-buffer endpoints": "Pins at which hold-buffer chains end, with the pins served by the most hold buffers.",
    "report matches database": "The sign-off report lists the final database among its inputs, with the same "
                               "SHA-256.",
    "ir drop": "ir_drop_pct of this level's sign-off report, its worst rail. Its own share (1 % for the lane, 2 % "
               "for the top) is judged by sign-off's ir check and only shown here.",
    "ir sum": "The lane's ir_drop_pct plus the top's, at most 3 %, because the lane's grid hangs from the top's. "
              "The worst rails are added, which bounds the sum on each rail.",
}

rows = []


def record(verdict, name, detail, measured="", unit="", limit=""):
    rows.append({"target": name, "measured": measured, "unit": unit, "limit": limit, "verdict": verdict,
                 "detail": detail, "definition": DEFINITIONS[name]})
    print(f"{verdict} {name}: {detail}")


def check(name, passed, detail, measured, unit, limit):
    record("PASS" if passed else "FAIL", name, detail, measured, unit, limit)


class InputError(Exception):
    pass


databases = {}


def load(path, level):
    if not os.path.isfile(path):
        raise InputError(f"no database {path}")
    key = os.path.realpath(path)
    if key not in databases:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise InputError(f"{path} holds no design")
        databases[key] = db.getChip().getBlock()
    name = databases[key].getName()
    if name != DESIGNS[level]:
        raise InputError(f"{path} holds {name}, not {DESIGNS[level]}")
    return databases[key]


def read_report(path, level):
    file = os.path.join(path, "report.json") if os.path.isdir(path) else path
    if not os.path.isfile(file):
        raise InputError(f"no sign-off report {file}")
    try:
        with open(file) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {file}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{file} has no figures")
    if report.get("top") != DESIGNS[level]:
        raise InputError(f"{file} is a report on {report.get('top')}, not {DESIGNS[level]}")
    return report, file


def report_figure(report, name):
    content, file = report
    value = content["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise InputError(f"{file} has no usable figure {name} ({value!r})")
    return float(value)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def square_microns(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def is_standard_cell(master):
    kind = master.getType()
    return kind.startswith("CORE") and kind not in PHYSICAL_TYPES and not master.isFiller()


def cell_area(block, insts):
    return square_microns(block, sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts))


def standard_cells(block):
    return [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]


def macros(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in found if not inst.isPlaced()]
    if unplaced:
        raise InputError(f"unplaced macros {unplaced[:5]}")
    return found


def union_area(boxes):
    """Area covered by (x0, y0, x1, y1) boxes, overlaps counted once."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0, None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


def macro_area(block):
    """Area of the macros and their halos inside the core, in um2."""
    core = block.getCoreArea()
    boxes = []
    for inst in macros(block):
        box = inst.getBBox()
        halo = inst.getHalo()
        low_x, low_y, high_x, high_y = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
        clipped = (max(box.xMin() - low_x, core.xMin()), max(box.yMin() - low_y, core.yMin()),
                   min(box.xMax() + high_x, core.xMax()), min(box.yMax() + high_y, core.yMax()))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            boxes.append(clipped)
    return square_microns(block, union_area(boxes))


def spare_cells(block):
    return [inst for inst in standard_cells(block) if inst.getName().startswith(SPARE_PREFIX)]


# starting utilization, lane outline and die at 62 %
def start_utilization(level, path):
    block = load(path, level)
    core = block.getCoreArea()
    area = cell_area(block, standard_cells(block))
    spare = cell_area(block, spare_cells(block))
    free = square_microns(block, core.dx() * core.dy()) - macro_area(block)
    if free <= 0:
        raise InputError(f"{path} leaves no core area outside its macros")
    utilization = 100.0 * area / free
    detail = (f"{utilization:.2f} % at the floorplan, {area:.1f} of {free:.1f} um2, of which {spare:.1f} um2 are spare "
              f"cells")
    if level == "lane":
        low, high = LANE_START_UTILIZATION
        check("start utilization", low <= utilization <= high, f"{detail} ({low} to {high})", f"{utilization:.2f}", "%",
              f"{low} to {high}")
    else:
        record("FIGURE", "start utilization", detail, f"{utilization:.2f}", "%", "none")


# spare cells, kept from the floorplan to the final database
def spare_share(floorplan_path, level, final):
    def places(block):
        return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                for inst in spare_cells(block)}

    start = places(load(floorplan_path, level))
    end = places(final)
    changed = sorted(name for name in start.keys() & end.keys() if start[name] != end[name])
    removed = sorted(start.keys() - end.keys())
    added = sorted(end.keys() - start.keys())
    area = cell_area(final, standard_cells(final))
    if area <= 0:
        raise InputError("no standard-cell area")
    share = 100.0 * cell_area(final, spare_cells(final)) / area
    low, high = SPARE_SHARE_PCT
    check("spare cells", bool(end) and low <= share <= high and not (changed or removed or added),
          f"{len(end)} cells, {share:.2f} % of the cell area ({low} to {high}); since the floorplan {len(removed)} "
          f"removed {removed[:3]}, {len(added)} added {added[:3]}, {len(changed)} resized or moved {changed[:3]}",
          f"{share:.2f}", "%", f"{low} to {high}")


def lane_outline(paths):
    limit = f"{LANE_OUTLINE_UM[0]:.3f} x {LANE_OUTLINE_UM[1]:.3f}"
    sizes = {}
    for stage, path in paths.items():
        block = load(path, "lane")
        die = block.getDieArea()
        sizes[stage] = f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f}"
    off = [size for size in sizes.values() if size != limit]
    check("lane outline", not off,
          f"{', '.join(f'{stage} {size}' for stage, size in sizes.items())} um ({limit} frozen)",
          off[0] if off else limit, "um", limit)


def die_at_target(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    area = cell_area(block, standard_cells(block))
    core_area = square_microns(block, core.dx() * core.dy())
    needed = area / (START_UTILIZATION / 100.0) + macro_area(block)
    scale = math.sqrt(needed / core_area)
    width = microns(block, core.dx() * scale + die.dx() - core.dx())
    height = microns(block, core.dy() * scale + die.dy() - core.dy())
    actual = square_microns(block, die.dx() * die.dy())
    record("FIGURE", "die at 62 %",
           f"{width * height:.1f} um2 ({width:.2f} x {height:.2f} um) for {area:.1f} um2 of cells, against the actual "
           f"{actual:.1f} um2 ({microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um)",
           f"{width * height:.1f}", "um2", "none")


def die_with_lanes(block, lane_report):
    figures = {name: report_figure(lane_report, name) for name in
               ("cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "die_width_um", "die_height_um")}
    needed = figures["cell_area_um2"] / (START_UTILIZATION / 100.0) + figures["macro_area_um2"]
    scale = math.sqrt(needed / (figures["core_width_um"] * figures["core_height_um"]))
    lane_width = figures["core_width_um"] * scale + figures["die_width_um"] - figures["core_width_um"]
    lane_height = figures["core_height_um"] * scale + figures["die_height_um"] - figures["core_height_um"]

    lanes = [inst for inst in macros(block) if inst.getMaster().getName() == LANE_MACRO]
    if len(lanes) != LANES:
        raise InputError(f"{len(lanes)} {LANE_MACRO} instances, {LANES} planned")
    master = lanes[0].getMaster()
    die = block.getDieArea()
    width = microns(block, die.dx() - LANES * master.getWidth()) + LANES * lane_width
    height = microns(block, die.dy() - master.getHeight()) + lane_height
    record("FIGURE", "die with lanes at 62 %",
           f"{width * height:.1f} um2 ({width:.2f} x {height:.2f} um) with lanes of {lane_width:.2f} x "
           f"{lane_height:.2f} um in place of {microns(block, master.getWidth()):.2f} x "
           f"{microns(block, master.getHeight()):.2f} um",
           f"{width * height:.1f}", "um2", "none")


# channels of the top
def channels(block):
    placed = macros(block)
    lanes = sorted((inst for inst in placed if inst.getMaster().getName() == LANE_MACRO),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lanes) != LANES:
        raise InputError(f"{len(lanes)} {LANE_MACRO} instances, {LANES} planned")
    lane_gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax())
                 for left, right in zip(lanes, lanes[1:])]

    stacks = []
    for lane in lanes:
        box = lane.getBBox()
        over = [inst.getBBox() for inst in placed if inst.getMaster().getName() != LANE_MACRO and
                min(inst.getBBox().xMax(), box.xMax()) > max(inst.getBBox().xMin(), box.xMin()) and
                inst.getBBox().yMin() >= box.yMax()]
        if not over:
            raise InputError(f"no macros over {lane.getName()}")
        stacks.append((min(macro.xMin() for macro in over), max(macro.xMax() for macro in over)))
    stack_gaps = [microns(block, right[0] - left[1]) for left, right in zip(stacks, stacks[1:])]

    for name, gaps in (("lane channels", lane_gaps), ("macro channels", stack_gaps)):
        check(name, all(0 <= gap <= MAX_GAP_UM for gap in gaps),
              f"{', '.join(f'{gap:.3f}' for gap in gaps)} um (at most {MAX_GAP_UM})",
              f"{max(gaps):.3f}", "um", f"at most {MAX_GAP_UM}")


# cell mix
def slvt_share(block):
    cells = standard_cells(block)
    if not cells:
        raise InputError("no standard cells")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    check("slvt share", share <= MAX_SLVT_PCT, f"{share:.2f} % ({slvt} of {len(cells)} cells, at most {MAX_SLVT_PCT})",
          f"{share:.2f}", "%", f"at most {MAX_SLVT_PCT}")


def hold_share(level, block):
    cells = standard_cells(block)
    area = cell_area(block, cells)
    if area <= 0:
        raise InputError("no standard-cell area")
    hold = [inst for inst in cells if inst.getName().startswith("hold")]
    share = 100.0 * cell_area(block, hold) / area
    limit = MAX_HOLD_PCT[level]
    check("hold buffers", share <= limit,
          f"{share:.2f} % ({len(hold)} cells, {cell_area(block, hold):.1f} of {area:.1f} um2, at most {limit})",
          f"{share:.2f}", "%", f"at most {limit}")


# hold buffers by the endpoints they serve
HOLD_CLASSES = {
    "scan": ("hold buffers at scan inputs", "scan inputs"),
    "lane": ("hold buffers at lane inputs", "lane inputs"),
    "sram": ("hold buffers at SRAM inputs", "SRAM inputs"),
    "crossing": ("hold buffers at crossings", "crossings"),
    "register": ("hold buffers at register inputs", "register inputs"),
    "other": ("hold buffers at other pins", "other pins"),
    "several": ("hold buffers at several classes", "several classes"),
    "none": ("hold buffers without endpoint", "no endpoint"),
}
SCAN_INPUT = "SI"
SYNCHRONIZER_STAGE = "stage1_q"
# In func mode case analysis selects the clock_mux wrapper's functional input (A1 of its AO22), so clocks are traced
# through that pin alone.
CLOCK_MUX = ("u_mux", "A1")
# launches whose clock the netlist does not give
UNDECIDED = ("input ports", "lane outputs", "registers with no traced clock")


def is_hold_buffer(inst):
    return inst.getName().startswith("hold")


def base_name(inst):
    return inst.getName().replace("/", ".").rsplit(".", 1)[-1]


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms() if iterm.getNet() is not None and
            (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def fold(net, cache, step):
    """Union of the items that step finds on net and on every net it leads to, each net expanded once."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        key = current.getId()
        if expanded:
            found, following = step(current)
            found = set(found)
            for other in following:
                found |= cache[other.getId()]
            cache[key] = frozenset(found)
        elif key not in cache:
            # a combinational loop sees this placeholder and ends there
            cache[key] = frozenset()
            stack.append((current, True))
            stack.extend((other, False) for other in step(current)[1] if other.getId() not in cache)
    return cache[net.getId()]


class HoldTracer:
    def __init__(self, block):
        self.block = block
        self.endpoints = {}
        self.clocks = {}
        self.launches = {}

    # forward to registers, macros and output ports
    def endpoint_step(self, net):
        found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        following = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock() or master.isSequential():
                found.append(("pin", iterm.getId()))
            else:
                following += [pin.getNet() for pin in signal_pins(iterm.getInst(), True)]
        return found, following

    # back from a clock pin to the clock ports
    def clock_step(self, net):
        found = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        following = []
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pins = signal_pins(inst, False)
            if inst.getMaster().isBlock():
                found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                pins = []
            elif inst.getMaster().isSequential():
                pins = [pin for pin in pins if pin.getMTerm().getSigType() == "CLOCK"]
            elif base_name(inst) == CLOCK_MUX[0]:
                pins = [pin for pin in pins if pin.getMTerm().getName() == CLOCK_MUX[1]]
            following += [pin.getNet() for pin in pins]
        return found, following

    def clock_of(self, inst):
        found = set()
        for pin in signal_pins(inst, False):
            if pin.getMTerm().getSigType() == "CLOCK":
                found |= fold(pin.getNet(), self.clocks, self.clock_step)
        return frozenset(found)

    # back from a chain to the registers, macros and input ports that launch into it
    def launch_step(self, net):
        found = [UNDECIDED[0] for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        following = []
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() == LANE_MACRO:
                found.append(UNDECIDED[1])
            elif master.isBlock() or master.isSequential():
                found += self.clock_of(inst) or [UNDECIDED[2]]
            else:
                following += [pin.getNet() for pin in signal_pins(inst, False)]
        return found, following

    def chain_endpoints(self, head):
        found = set()
        for pin in signal_pins(head, True):
            found |= fold(pin.getNet(), self.endpoints, self.endpoint_step)
        return found

    def chain_launches(self, head):
        found = set()
        for pin in signal_pins(head, False):
            found |= fold(pin.getNet(), self.launches, self.launch_step)
        return found

    def classify(self, endpoint, launches):
        """Class of one endpoint, and the launches into a register endpoint whose clock is left undecided."""
        kind, reference = endpoint
        if kind == "port":
            return "other", set()
        iterm = odb.dbITerm.getITerm(self.block, reference)
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm()
        if master.getName() == LANE_MACRO:
            return "lane", set()
        if master.getName().startswith("fakeram"):
            return "sram", set()
        if master.isBlock():
            return "other", set()
        if pin.getName() == SCAN_INPUT:
            return "scan", set()
        if pin.getName() != "D":
            return "other", set()
        stages = inst.getName().replace("/", ".").split(".")
        if any(stage.startswith(SYNCHRONIZER_STAGE) for stage in stages):
            return "crossing", set()
        if launches - set(UNDECIDED) - self.clock_of(inst):
            return "crossing", set()
        return "register", launches & set(UNDECIDED)


def endpoint_name(block, endpoint):
    kind, reference = endpoint
    if kind == "port":
        return reference
    iterm = odb.dbITerm.getITerm(block, reference)
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def endpoint_group(name):
    """Register or bus of a pin: bit indices and the synthesis suffix dropped."""
    owner, _, pin = name.rpartition("/")
    owner = owner.split("$")[0]
    while owner.endswith("\\]"):
        owner = owner[:owner.rfind("\\[")]
    return f"{owner}/{pin.split('[')[0]}" if owner else pin.split("[")[0]


def hold_endpoints(block):
    cells = standard_cells(block)
    area = cell_area(block, cells)
    if area <= 0:
        raise InputError("no standard-cell area")
    hold = [inst for inst in cells if is_hold_buffer(inst)]

    # chains, each under the hold buffer that a non-hold cell drives
    chains = {}
    for inst in hold:
        head, seen = inst, {inst.getName()}
        while True:
            drivers = [iterm.getInst() for pin in signal_pins(head, False)
                       for iterm in pin.getNet().getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not is_hold_buffer(drivers[0]) or drivers[0].getName() in seen:
                break
            head = drivers[0]
            seen.add(head.getName())
        chains.setdefault(head.getName(), []).append(inst)

    tracer = HoldTracer(block)
    members = {name: [] for name in HOLD_CLASSES}
    reaching = {name: 0 for name in HOLD_CLASSES}
    groups = {name: {} for name in HOLD_CLASSES}
    mixes = {}
    pins = {}
    undecided = {source: 0 for source in UNDECIDED}
    for head_name, chain in chains.items():
        head = block.findInst(head_name)
        endpoints = tracer.chain_endpoints(head)
        launches = tracer.chain_launches(head) if endpoints else set()
        classes = {}
        sources = set()
        for endpoint in endpoints:
            kind, open_launches = tracer.classify(endpoint, launches)
            sources |= open_launches
            name = endpoint_name(block, endpoint)
            classes.setdefault(kind, set()).add(endpoint_group(name))
            pins[name] = pins.get(name, 0) + len(chain)
        for source in sources:
            undecided[source] += len(chain)
        kind = "none" if not classes else next(iter(classes)) if len(classes) == 1 else "several"
        members[kind] += chain
        for served in classes:
            reaching[served] += len(chain)
        for group in set().union(*classes.values()):
            groups[kind][group] = groups[kind].get(group, 0) + len(chain)
        if kind == "several":
            mix = " and ".join(HOLD_CLASSES[served][1] for served in HOLD_CLASSES if served in classes)
            mixes[mix] = mixes.get(mix, 0) + len(chain)
    if sum(len(chain) for chain in members.values()) != len(hold):
        raise InputError("hold-buffer chains do not cover every hold buffer")

    for kind, (name, _) in HOLD_CLASSES.items():
        share = 100.0 * cell_area(block, members[kind]) / area
        detail = f"{len(members[kind])} cells, {cell_area(block, members[kind]):.1f} um2, {share:.2f} % of the cell area"
        if kind not in ("several", "none") and reaching[kind] > len(members[kind]):
            detail += f", and {reaching[kind] - len(members[kind])} more in chains that also serve other classes"
        open_sources = [f"{source} ({count} cells)" for source, count in undecided.items() if count]
        if kind == "crossing" and open_sources:
            detail += (f"; not separated from register inputs are chains launched from {' and '.join(open_sources)}, "
                       f"whose clocks the netlist does not give")
        ranked = sorted((mixes if kind == "several" else groups[kind]).items(), key=lambda item: (-item[1], item[0]))
        if ranked:
            detail += "; most at " + ", ".join(f"{group} ({count})" for group, count in ranked[:3])
        record("FIGURE", name, detail, f"{share:.2f}", "%", "none")

    ranked = sorted(pins.items(), key=lambda item: (-item[1], item[0]))
    record("FIGURE", "hold-buffer endpoints",
           f"{len(pins)} pins served by {len(chains)} chains; most buffers at "
           f"{', '.join(f'{pin} ({count})' for pin, count in ranked[:5]) or 'no pin'}",
           str(len(pins)), "pins", "none")


def report_matches(report, path):
    content, file = report
    with open(path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    inputs = content.get("inputs")
    if not isinstance(inputs, dict):
        raise InputError(f"{file} lists no inputs")
    listed = digest in inputs.values()
    check("report matches database", listed, f"{path} {'is' if listed else 'is not'} among the inputs of {file}",
          digest[:12], "sha256", "listed")


# IR split
def ir_drop(level, report):
    drop = report_figure(report, "ir_drop_pct")
    record("NOTE", "ir drop", f"{drop:.3f} % at the {level}, its {IR_SHARE_PCT[level]} % share judged by sign-off",
           f"{drop:.3f}", "%", f"{IR_SHARE_PCT[level]} (sign-off)")
    return drop


def ir_sum(top_drop, lane_report):
    lane_drop = report_figure(lane_report, "ir_drop_pct")
    total = lane_drop + top_drop
    check("ir sum", total <= MAX_IR_PCT,
          f"{total:.3f} % ({lane_drop:.3f} % lane and {top_drop:.3f} % top, at most {MAX_IR_PCT})",
          f"{total:.3f}", "%", f"at most {MAX_IR_PCT}")


def measure(name, step, *arguments):
    """Runs one step, and fails its target when an input is missing or unreadable."""
    try:
        return step(*arguments)
    except (InputError, OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        record("FAIL", name, f"cannot measure: {error}")
        return None


def write_table(level, path):
    columns = ("target", "measured", "unit", "limit", "verdict")
    widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in columns]
    print()
    for line in [dict(zip(columns, columns))] + rows:
        print("  ".join(str(line[column]).ljust(width) for column, width in zip(columns, widths)).rstrip())
    print()
    print("definitions")
    for name in dict.fromkeys(row["target"] for row in rows):
        print(f"  {name}: {DEFINITIONS[name]}")
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=("level",) + columns + ("detail", "definition"))
            writer.writeheader()
            for row in rows:
                writer.writerow({"level": level, **row})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--floorplan", required=True, help="database at the floorplan, for the starting utilization")
    parser.add_argument("--final", required=True, help="final database, 6_final.odb")
    parser.add_argument("--report", required=True, help="folder of this level's sign-off run, with report.json")
    parser.add_argument("--lane-report", help="folder of the lane's sign-off run, for the top's IR sum")
    parser.add_argument("--csv", help="table to write")
    args = parser.parse_args()
    if args.lane_report and args.level == "lane":
        parser.error("--lane-report goes with --level top")

    # IR split, from the reports
    report = measure("ir drop", read_report, args.report, args.level)
    drop = measure("ir drop", ir_drop, args.level, report) if report else None
    lane_report = None
    if args.level == "top" and not args.lane_report:
        record("FAIL", "ir sum", "cannot measure: no --lane-report given")
    elif args.level == "top":
        lane_report = measure("ir sum", read_report, args.lane_report, "lane")
        if lane_report and drop is not None:
            measure("ir sum", ir_sum, drop, lane_report)
        elif lane_report:
            record("FAIL", "ir sum", "cannot measure without the top's drop")

    # area and cell mix, from the databases
    measure("start utilization", start_utilization, args.level, args.floorplan)
    if args.level == "lane":
        measure("lane outline", lane_outline, {"floorplan": args.floorplan, "final": args.final})
    final = measure("die at 62 %", load, args.final, args.level)
    if final is None:
        missing = ["spare cells", "slvt share", "hold buffers", "hold-buffer endpoints"]
        if args.level == "top":
            missing = ["die with lanes at 62 %", "lane channels"] + missing
        for name in missing:
            record("FAIL", name, "cannot measure without the final database")
    else:
        measure("die at 62 %", die_at_target, final)
        if args.level == "top" and lane_report:
            measure("die with lanes at 62 %", die_with_lanes, final, lane_report)
        elif args.level == "top":
            record("FAIL", "die with lanes at 62 %", "cannot measure without the lane's report")
        if args.level == "top":
            measure("lane channels", channels, final)
        measure("spare cells", spare_share, args.floorplan, args.level, final)
        measure("slvt share", slvt_share, final)
        measure("hold buffers", hold_share, args.level, final)
        measure("hold-buffer endpoints", hold_endpoints, final)
        if report:
            measure("report matches database", report_matches, report, args.final)

    judged = [row for row in rows if row["verdict"] in ("PASS", "FAIL")]
    failed = sum(1 for row in judged if row["verdict"] == "FAIL")
    write_table(args.level, args.csv)
    name = final.getName() if final is not None else args.level
    print(f"\ntarget check of {name}: {'FAIL' if failed else 'PASS'}, {failed} of {len(judged)} checks failed")
    sys.exit(1 if failed else 0)


main()
