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
# The lane's die width is rounded to 0.27 um steps, which moves its starting utilization by up to 0.24 points.
START_TOLERANCE = 0.5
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
    "start utilization": "Standard-cell area at the floorplan over the core area less every macro with its halo. "
                         "The lane must lie within 0.5 points of 62 %. The top has no target, because its die "
                         "follows from the row of lanes.",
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


# starting utilization and die at 62 %
def start_utilization(level, path):
    block = load(path, level)
    core = block.getCoreArea()
    area = cell_area(block, standard_cells(block))
    free = square_microns(block, core.dx() * core.dy()) - macro_area(block)
    if free <= 0:
        raise InputError(f"{path} leaves no core area outside its macros")
    utilization = 100.0 * area / free
    detail = f"{utilization:.2f} % at the floorplan, {area:.1f} of {free:.1f} um2"
    if level == "top":
        record("FIGURE", "start utilization", detail, f"{utilization:.2f}", "%", "none")
        return
    low, high = START_UTILIZATION - START_TOLERANCE, START_UTILIZATION + START_TOLERANCE
    check("start utilization", low <= utilization <= high, f"{detail} ({low} to {high})",
          f"{utilization:.2f}", "%", f"{low} to {high}")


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
    final = measure("die at 62 %", load, args.final, args.level)
    if final is None:
        missing = ["slvt share", "hold buffers"]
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
        measure("slvt share", slvt_share, final)
        measure("hold buffers", hold_share, args.level, final)
        if report:
            measure("report matches database", report_matches, report, args.final)

    judged = [row for row in rows if row["verdict"] in ("PASS", "FAIL")]
    failed = sum(1 for row in judged if row["verdict"] == "FAIL")
    write_table(args.level, args.csv)
    name = final.getName() if final is not None else args.level
    print(f"\ntarget check of {name}: {'FAIL' if failed else 'PASS'}, {failed} of {len(judged)} checks failed")
    sys.exit(1 if failed else 0)


main()
