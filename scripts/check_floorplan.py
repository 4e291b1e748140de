# Floorplan and scan targets of a placed lane or top, run as: openroad -python -exit scripts/check_floorplan.py ARGS
import argparse
import fnmatch
import math
import re
import sys

import odb

LANE_CHAINS = 5
TOP_OWN_CHAINS = 2
LANES = 4
LANE_ASPECT = 2.0
LANE_OUTLINE_UM = (66.96, 133.92)
# A 0.27 um step of the 1:2 outline moves the lane's starting utilization by about half a point, so the band holds
# the smallest outline on the grid with some room for a later RTL change.
START_UTILIZATION = (61.0, 62.0)
SPARE_PREFIX = "spare_"
SPARE_SHARE_PCT = (0.8, 1.25)
MAX_LAYER = {"lane": "M6", "top": "M7"}
MAX_GAP_UM = 8.0
SOUTH_BAND_UM = 15.0
KERNEL_PIN_RISE_UM = (2.0, 40.0)
KERNEL_MACRO = "fakeram_256x128"
HISTORY_MACRO = "fakeram_256x64"
LANE_MACRO = "qrd_lane"

# cells that pass a scan or clock signal straight through
TRANSPARENT = re.compile(r"^(BUF|INV|CKINV|HB)")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    if db.getChip() is None:
        sys.exit(f"FAIL load: {path} holds no design")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_side(block, bterm):
    die = block.getDieArea()
    if not pin_boxes(bterm):
        return "unplaced"
    box = pin_boxes(bterm)[0]
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def pin_x(block, bterm):
    box = pin_boxes(bterm)[0]
    return microns(block, (box.xMin() + box.xMax()) / 2)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def sinks(net, seen=None):
    """Loads of a net, looking through buffers and inverters: (iterm or bterm) pairs."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if TRANSPARENT.match(inst.getMaster().getName()):
            found += sinks(output_net(inst), seen)
        else:
            found.append(("pin", iterm))
    return found


def driver_root(net, depth=0):
    """The input port behind a clock net, through buffers, inverters, clock gates and clock muxes."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            source = inst.findITerm("CLK")
        elif master.startswith("AO22"):
            # the clock mux's functional input
            source = inst.findITerm("A1")
        elif TRANSPARENT.match(master):
            source = [term for term in inst.getITerms() if term.isInputSignal()][0]
        else:
            return f"{inst.getName()}/{iterm.getMTerm().getName()}"
        return driver_root(source.getNet(), depth + 1)
    return None


def is_scan_load(kind, load):
    if kind == "port":
        return load.getName().startswith("scan_out")
    pin = load.getMTerm().getName()
    return pin == "SI" if not load.getInst().getMaster().isBlock() else pin.startswith("scan_in")


def trace_chain(block, start_port):
    """Elements of the chain from a scan input port: scan flops, and (instance, pin) of hardened blocks passed."""
    elements = []
    visited = set()
    net = block.findBTerm(start_port).getNet()
    while True:
        loads = [load for load in sinks(net) if is_scan_load(*load)]
        if len(loads) != 1:
            names = [load[1].getName() if load[0] == "port" else
                     f"{load[1].getInst().getName()}/{load[1].getMTerm().getName()}" for load in loads]
            return elements, f"{len(loads)} scan loads after {elements[-1].getName() if elements else start_port}: {names}"
        kind, load = loads[0]
        if kind == "port":
            return elements, load.getName()
        inst = load.getInst()
        if inst.getMaster().isBlock():
            pin = load.getMTerm().getName()
            elements.append((inst, pin))
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            continue
        if inst.getName() in visited:
            return elements, "a loop"
        visited.add(inst.getName())
        elements.append(inst)
        net = inst.findITerm("QN").getNet()


def output_names(inst, depth=2):
    """The instance's name and those of the nets its output reaches through buffers and inverters."""
    names = [inst.getName()]
    nets = [output_net(inst)]
    for _ in range(depth):
        following = []
        for net in filter(None, nets):
            names.append(net.getName())
            following += [output_net(iterm.getInst()) for iterm in net.getITerms()
                          if iterm.isInputSignal() and TRANSPARENT.match(iterm.getInst().getMaster().getName())]
        nets = following
    return names


def feeds_data(first, second):
    return any(kind == "pin" and load.getInst().getName() == second.getName() and load.getMTerm().getName() == "D"
               for kind, load in sinks(first.findITerm("QN").getNet()))


def check_chains(block, level, first_stage):
    scan_ins = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                      key=lambda name: int(re.search(r"\d+", name).group() if re.search(r"\d+", name) else 0))
    expected = LANE_CHAINS if level == "lane" else TOP_OWN_CHAINS + LANES * LANE_CHAINS
    check("scan chain count", len(scan_ins) == expected, f"{len(scan_ins)} scan inputs, {expected} planned")

    chained = set()
    for port in scan_ins:
        elements, end = trace_chain(block, port)
        flops = [element for element in elements if not isinstance(element, tuple)]
        chained.update(flop.getName() for flop in flops)
        blocks = [f"{inst.getName()}/{pin}" for inst, pin in (e for e in elements if isinstance(e, tuple))]
        index = int(re.search(r"\d+", port).group()) if re.search(r"\d+", port) else 0
        if level == "top" and index >= TOP_OWN_CHAINS:
            lane, chain = divmod(index - TOP_OWN_CHAINS, LANE_CHAINS)
            wanted = not flops and len(blocks) == 1 and re.fullmatch(rf".*{lane}/scan_in\[{chain}\]", blocks[0])
        else:
            wanted = bool(flops) and not blocks
        check(f"scan chain {port}", end == port.replace("scan_in", "scan_out") and bool(wanted),
              f"{len(flops)} flops, through {blocks or 'no block'}, ends at {end}")

        if flops:
            domains = {driver_root(flop.findITerm("CLK").getNet()) for flop in flops}
            check(f"scan chain {port} domain", len(domains) == 1, ", ".join(sorted(str(domain) for domain in domains)))

        for position, flop in enumerate(flops):
            # Synthesis renames flops, but the first stage's output net keeps its RTL name.
            if not any(fnmatch.fnmatch(name, first_stage) for name in output_names(flop)):
                continue
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None:
                check(f"scan chain {port} synchronizer", False, f"the chain ends on first stage {flop.getName()}")
            elif not feeds_data(flop, following):
                # Functional timing holds the scan input idle, so this is noted rather than failed.
                print(f"NOTE scan chain {port} synchronizer: first stage {flop.getName()} also drives the scan input "
                      f"of {following.getName()}, not of its own second stage")

    loose = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getName() not in chained]
    check("scan flops chained", not loose, f"{len(loose)} scan flops in no chain {loose[:5]}")


def check_layers(block, config, level):
    limit = MAX_LAYER[level]
    setting = config.get("MAX_ROUTING_LAYER")
    check("routing layer setting", setting == limit, f"MAX_ROUTING_LAYER is {setting}, {limit} planned")
    level_limit = block.getTech().findLayer(limit).getRoutingLevel()
    above = [bterm.getName() for bterm in block.getBTerms()
             if any(box.getTechLayer().getRoutingLevel() > level_limit for box in pin_boxes(bterm))]
    check("pin layers", not above, f"{len(above)} pins above {limit} {above[:5]}")


def is_logic(inst):
    """A standard cell that is neither a tap, an end cap nor fill."""
    kind = inst.getMaster().getType()
    return kind.startswith("CORE") and kind not in ("CORE_WELLTAP", "CORE_SPACER")


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def cell_area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def start_utilization(block, stage):
    """Starting utilization with the spare cells, which the outline is sized on."""
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    logic = [inst for inst in block.getInsts() if is_logic(inst)]
    spare = cell_area(inst for inst in logic if is_spare(inst))
    total = cell_area(logic)
    utilization = 100.0 * total / core_area if core_area else 0.0
    low, high = START_UTILIZATION
    check("start utilization", low <= utilization <= high,
          f"{utilization:.2f} % {stage}, {100.0 * spare / core_area if core_area else 0.0:.2f} % of it spare cells, "
          f"{low} to {high} % planned")


def spare_groups(block):
    """Spare cells by group, from their names spare_GROUP_KIND."""
    groups = {}
    for inst in block.getInsts():
        match = re.match(rf"{SPARE_PREFIX}(\d+)_", inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    return groups


def is_tie(inst):
    return inst.getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW")


def check_spares(block):
    groups = spare_groups(block)
    spares = [inst for members in groups.values() for inst in members]
    logic = [inst for inst in block.getInsts() if is_logic(inst)]
    share = 100.0 * cell_area(spares) / cell_area(logic) if logic else 0.0
    low, high = SPARE_SHARE_PCT
    check("spare cells", bool(groups) and low <= share <= high,
          f"{len(groups)} groups, {len(spares)} cells, {share:.2f} % of the cell area, {low} to {high} % planned")

    # gates only, each group with its tie cell
    flops = [inst.getName() for inst in spares if inst.getMaster().isSequential()]
    untied = [f"spare_{group}" for group, members in groups.items() if not any(is_tie(inst) for inst in members)]
    check("spare gates", not flops and not untied,
          f"{len(flops)} sequential spare cells {flops[:5]}, {len(untied)} groups without a tie cell {untied[:5]}")

    # inputs on the group's tie cell, outputs open
    loose_inputs = []
    driven_outputs = []
    for group, members in groups.items():
        names = {inst.getName() for inst in members}
        for inst in members:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal():
                    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()] if net else []
                    if len(drivers) != 1 or not is_tie(drivers[0]) or drivers[0].getName() not in names:
                        loose_inputs.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                elif iterm.isOutputSignal() and not is_tie(inst) and net is not None and \
                        (net.getBTerms() or len(net.getITerms()) > 1):
                    driven_outputs.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("spare ties", not loose_inputs and not driven_outputs,
          f"{len(loose_inputs)} inputs off their group's tie cell {loose_inputs[:5]}, "
          f"{len(driven_outputs)} outputs connected {driven_outputs[:5]}")

    # supply pins on the supply nets, which global_connect skips on a don't-touch cell
    unpowered = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in spares for iterm in inst.getITerms()
                 if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and
                 (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getMTerm().getSigType())]
    check("spare supplies", bool(spares) and not unpowered,
          f"{len(unpowered)} supply pins off their supply net {unpowered[:5]}")

    # fixed, and kept from repair
    loose = [inst.getName() for inst in spares if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    touchable = [inst.getName() for inst in spares if not inst.isDoNotTouch()]
    check("spare placement", not loose and not touchable,
          f"{len(loose)} spare cells not fixed {loose[:5]}, {len(touchable)} without don't-touch {touchable[:5]}")

    # Each quarter of the core holds at least half the groups that its share of the row area would give it.
    core = block.getCoreArea()
    middle_x = (core.xMin() + core.xMax()) // 2
    middle_y = (core.yMin() + core.yMax()) // 2
    quarters = {"south-west": (core.xMin(), core.yMin(), middle_x, middle_y),
                "south-east": (middle_x, core.yMin(), core.xMax(), middle_y),
                "north-west": (core.xMin(), middle_y, middle_x, core.yMax()),
                "north-east": (middle_x, middle_y, core.xMax(), core.yMax())}
    rows = [row.getBBox() for row in block.getRows()]
    row_area = sum(box.dx() * box.dy() for box in rows)
    sparse = []
    counts = []
    for name, (x0, y0, x1, y1) in quarters.items():
        area = sum(max(0, min(x1, box.xMax()) - max(x0, box.xMin())) * max(0, min(y1, box.yMax()) - max(y0, box.yMin()))
                   for box in rows)
        held = 0
        for members in groups.values():
            box = members[0].getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            held += x0 <= x < x1 and y0 <= y < y1
        fair = len(groups) * area / row_area if row_area else 0.0
        counts.append(f"{name} {held}")
        if held < fair / 2:
            sparse.append(name)
    check("spare spread", bool(groups) and not sparse,
          f"groups by quarter of the core: {', '.join(counts)}; {len(sparse)} quarters under half their share {sparse}")


def check_lane(block, start, start_stage, config):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    check("lane aspect", abs(aspect / LANE_ASPECT - 1) < 0.01, f"height / width {aspect:.3f}, {LANE_ASPECT} planned")

    # The outline is frozen and the top places its lanes by it, so it must match to the database unit.
    frozen = tuple(round(size * block.getDbUnitsPerMicron()) for size in LANE_OUTLINE_UM)
    check("lane outline", (die.dx(), die.dy()) == frozen,
          f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"{LANE_OUTLINE_UM[0]:.3f} x {LANE_OUTLINE_UM[1]:.3f} um frozen")
    start_utilization(start, start_stage)

    width = microns(block, die.dx())
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = "south" if name.startswith("adc_") else "north"
        if pin_side(block, bterm) != wanted:
            misplaced.append(f"{name} ({pin_side(block, bterm)})")
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their side {misplaced[:5]}")

    kernel = [pin_x(block, bterm) - microns(block, die.xMin()) for bterm in block.getBTerms()
              if bterm.getName().startswith("kernel_data")]
    outside = [x for x in kernel if not width / 3 <= x <= 2 * width / 3]
    check("kernel pins", kernel and not outside,
          f"{len(outside)} of {len(kernel)} kernel_data pins outside the middle third of {width:.1f} um")

    check_layers(block, config, "lane")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) > max(low_a, low_b)


def check_top(block, config):
    die = block.getDieArea()
    insts = list(block.getInsts())
    lanes = sorted((inst for inst in insts if inst.getMaster().getName() == LANE_MACRO),
                   key=lambda inst: inst.getBBox().xMin())
    kernels = [inst for inst in insts if inst.getMaster().getName() == KERNEL_MACRO]
    histories = [inst for inst in insts if inst.getMaster().getName() == HISTORY_MACRO]
    check("macros", len(lanes) == LANES and len(kernels) == LANES and len(histories) == LANES,
          f"{len(lanes)} lanes, {len(kernels)} kernel and {len(histories)} history macros")
    if len(lanes) != LANES:
        return

    # lanes in a row above the south band
    rows = {lane.getBBox().yMin() for lane in lanes}
    band = microns(block, min(rows) - die.yMin())
    orient = {lane.getOrient() for lane in lanes}
    check("lane row", len(rows) == 1 and orient == {"R0"} and SOUTH_BAND_UM <= band < SOUTH_BAND_UM + 1,
          f"{len(rows)} rows, orientations {sorted(orient)}, {band:.2f} um above the south edge")

    gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(lanes, lanes[1:])]
    check("lane channels", all(0 <= gap <= MAX_GAP_UM for gap in gaps), f"{', '.join(f'{gap:.2f}' for gap in gaps)} um")

    # each lane's macros: kernel MY on the west edge, history R0 on the east edge, both just above the lane
    stacks = []
    for lane in lanes:
        box = lane.getBBox()
        kernel = [inst for inst in kernels if overlap(inst.getBBox().xMin(), inst.getBBox().xMax(), box.xMin(), box.xMax())]
        history = [inst for inst in histories if overlap(inst.getBBox().xMin(), inst.getBBox().xMax(), box.xMin(), box.xMax())]
        if len(kernel) != 1 or len(history) != 1:
            check(f"macros over {lane.getName()}", False, f"{len(kernel)} kernel and {len(history)} history macros")
            continue
        kernel, history = kernel[0], history[0]
        stacks.append((kernel, history))
        placed = (kernel.getOrient() == "MY" and history.getOrient() == "R0" and
                  kernel.getBBox().xMin() == box.xMin() and history.getBBox().xMax() == box.xMax() and
                  kernel.getBBox().yMin() >= box.yMax() and history.getBBox().yMin() >= box.yMax())
        check(f"macros over {lane.getName()}", placed,
              f"kernel {kernel.getOrient()} at x {microns(block, kernel.getBBox().xMin() - box.xMin()):.2f}, "
              f"history {history.getOrient()} ending at x {microns(block, history.getBBox().xMax() - box.xMax()):.2f} "
              "from the lane's edges")

        lane_top = max(iterm.getBBox().yMax() for iterm in lane.getITerms()
                       if iterm.getMTerm().getName().startswith("kernel_data"))
        rises = [microns(block, iterm.getBBox().yMin() - lane_top) for iterm in kernel.getITerms()
                 if iterm.getMTerm().getName().startswith("rd_out")]
        low, high = KERNEL_PIN_RISE_UM
        check(f"kernel read pins over {lane.getName()}", rises and low <= min(rises) and max(rises) <= high,
              f"{min(rises):.1f} to {max(rises):.1f} um above the lane's kernel pins")

    macro_gaps = [microns(block, right[0].getBBox().xMin() - left[1].getBBox().xMax())
                  for left, right in zip(stacks, stacks[1:])]
    check("macro channels", all(0 <= gap <= MAX_GAP_UM for gap in macro_gaps),
          f"{', '.join(f'{gap:.2f}' for gap in macro_gaps)} um between history and kernel macros")

    # The lanes' pins meet the top's M5 tracks, and their rows the top's sites, only from a lane origin on both
    # grids, and the SRAM pins meet the M4 tracks only from a macro origin on the M4 pitch.
    tech = block.getTech()
    grid = math.lcm(next(iter(block.getRows())).getSite().getWidth(), tech.findLayer("M5").getPitch())
    track = tech.findLayer("M4").getPitch()
    off_grid = [lane.getName() for lane in lanes if (lane.getBBox().xMin() - die.xMin()) % grid]
    off_track = [inst.getName() for inst in kernels + histories if (inst.getBBox().yMin() - die.yMin()) % track]
    check("lane grid", not off_grid and not off_track,
          f"{len(off_grid)} lanes off the {microns(block, grid):.3f} um grid {off_grid}, "
          f"{len(off_track)} SRAMs off the {microns(block, track):.3f} um M4 pitch {off_track[:5]}")

    # keep-outs: channels and SRAM pin strips without rows, so without logic, and a halo round every SRAM
    channels = [(left.getBBox().xMax(), right.getBBox().xMin()) for left, right in zip(lanes, lanes[1:])]
    channel_top = max(kernel.getBBox().yMax() for kernel in kernels)
    strip = round(float(config.get("TOP_PIN_STRIP", "0")) * block.getDbUnitsPerMicron())
    keep_outs = [(low, min(rows), high, channel_top) for low, high in channels]
    for inst in kernels + histories:
        box = inst.getBBox()
        pin = inst.findITerm("clk").getBBox()
        low = box.xMin() - strip if pin.xMin() - box.xMin() < box.xMax() - pin.xMax() else box.xMax()
        keep_outs.append((low, box.yMin(), low + strip, box.yMax()))
    crossed = [row.getName() for row in block.getRows()
               if any(overlap(row.getBBox().xMin(), row.getBBox().xMax(), x0, x1) and
                      overlap(row.getBBox().yMin(), row.getBBox().yMax(), y0, y1) for x0, y0, x1, y1 in keep_outs)]
    check("keep-out rows", strip > 0 and not crossed,
          f"{len(crossed)} rows across the {len(channels)} channels and the {len(keep_outs) - len(channels)} SRAM pin "
          f"strips of {microns(block, strip):.2f} um {crossed[:3]}")
    # repeaters on the nets that cross the lane row may stand there
    crowded = [inst.getName() for inst in insts if is_logic(inst) and not TRANSPARENT.match(inst.getMaster().getName()) and
               any(overlap(inst.getBBox().xMin(), inst.getBBox().xMax(), low, high) and
                   inst.getBBox().yMax() > min(rows) and inst.getBBox().yMin() < channel_top for low, high in channels)]
    check("channel cells", not crowded, f"{len(crowded)} logic cells in the channels {crowded[:5]}")
    bare = [inst.getName() for inst in kernels + histories if inst.getHalo() is None]
    check("macro halos", not bare, f"{len(bare)} SRAMs without a halo {bare[:5]}")

    # pins: sequencer west, decoder and outcome east, converter ports south under their lane, the rest north
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = pin_side(block, bterm)
        converter = re.match(r"adc_(?:data|clk|rst_n)(\d)", name)
        if converter:
            lane = lanes[int(converter.group(1))].getBBox()
            under = microns(block, lane.xMin()) <= pin_x(block, bterm) <= microns(block, lane.xMax())
            if side != "south" or not under:
                misplaced.append(f"{name} ({side})")
            continue
        wanted = "west" if name.startswith("seq_") else "east" if name.startswith(("dec_", "outcome_")) else "north"
        if side != wanted:
            misplaced.append(f"{name} ({side})")
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their side {misplaced[:5]}")

    check_unit_columns(block, config, lanes, stacks)
    check_layers(block, config, "top")


def column_units(config):
    """TOP_COLUMN_UNITS as a map from instance path to lane."""
    values = config.get("TOP_COLUMN_UNITS", "").split()
    return {path: int(lane) for path, lane in zip(values[0::2], values[1::2])}


def check_unit_columns(block, config, lanes, stacks):
    """Every register of a unit that the flow holds in a column, and of that lane's own controllers, stands over the
    lane between its two macros."""
    units = column_units(config)
    if not units or len(stacks) != LANES:
        check("unit columns", False, f"{len(units)} units in TOP_COLUMN_UNITS, {len(stacks)} macro stacks")
        return
    for lane in set(units.values()):
        units[f"gen_column[{lane}]"] = lane
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.getMaster().isSequential():
            continue
        name = inst.getName().replace("\\", "")
        paths = [path for path in units if name.startswith(path + ".") or name.startswith(path + "[")]
        if not paths:
            continue
        path = max(paths, key=len)
        lane = units[path]
        kernel, history = stacks[lane]
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        inside = kernel.getBBox().xMax() <= x <= history.getBBox().xMin() and box.yMin() >= lanes[lane].getBBox().yMax()
        held, outside = counts.get(path, (0, 0))
        counts[path] = (held + 1, outside + (not inside))
    missing = [path for path in units if path not in counts]
    outside = [path for path, (held, out) in counts.items() if out]
    check("unit columns", not missing and not outside,
          "; ".join(f"{path} {held} registers over lane {units[path]}, {out} outside" for path, (held, out) in
                    sorted(counts.items())) + (f"; no registers of {missing}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--placed", required=True, help="placed .odb, or .def with --lef")
    parser.add_argument("--floorplan", help="database at the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--first-stage", default="*stage1_q*", help="names of synchronizer first stages")
    args = parser.parse_args()

    block = load(args.placed, args.lef)
    config = settings(args.config)
    if args.level == "lane":
        start = load(args.floorplan, args.lef) if args.floorplan else block
        check_lane(block, start, "at the floorplan" if args.floorplan else "in the placed database", config)
    else:
        check_top(block, config)
    check_spares(block)
    check_chains(block, args.level, args.first_stage)

    failed = results.count(False)
    print(f"floorplan check of {block.getName()}: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} checks failed")
    sys.exit(1 if failed else 0)


main()
