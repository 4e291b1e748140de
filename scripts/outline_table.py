#!/usr/bin/env python3
# Outline, pins, supply pins, wiring layers and blockages of a routed qrd_top, from its DEF, for the integration notes
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

BEGIN = ".. outline begin"
END = ".. outline end"
SUPPLY_LAYER = "M7"
GROUPS = [
    ("sequencer stream", r"seq_\w+"),
    ("decoder stream", r"dec_\w+"),
    ("outcome bus", r"outcome_\w+"),
    ("converter 0", r"adc_(data|clk|rst_n)0"),
    ("converter 1", r"adc_(data|clk|rst_n)1"),
    ("converter 2", r"adc_(data|clk|rst_n)2"),
    ("converter 3", r"adc_(data|clk|rst_n)3"),
    ("clocks, reset and test", r"core_clk|core_rst_n|scan_clk|scan_mode|scan_en"),
    ("scan chains", r"scan_in|scan_out"),
]
CONTROL_PINS = r"core_clk|core_rst_n|scan_clk|scan_mode|scan_en|adc_clk\d|adc_rst_n\d"
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class OutlineError(Exception):
    pass


# DEF sections
# Only the header, PINS, BLOCKAGES and the wiring layers of SPECIALNETS and NETS are read. A section that is missing,
# or that holds fewer entries than its count, stops the run. BLOCKAGES alone may be absent, since a DEF writer
# leaves out a section with nothing in it: the block then has no blockages, and the table says so. One that starts
# and has no END line still stops the run.
def sections(path):
    wanted = {"PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
    found = {name: [] for name in wanted}
    counts = {}
    header = {}
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(PINS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;$", stripped)
            if match and current is None:
                current = match.group(1)
                counts[current] = int(match.group(2))
                continue
            if current and stripped == f"END {current}":
                found[current].append(None)
                current = None
                continue
            if current:
                found[current].append(stripped)
                continue
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", stripped)
            if match:
                header["units"] = int(match.group(1))
            match = re.match(rf"^DIEAREA {POINT} {POINT} ;$", stripped)
            if match:
                header["die"] = tuple(int(value) for value in match.groups())
            match = re.match(r"^DESIGN (\S+) ;$", stripped)
            if match:
                header["design"] = match.group(1)
    for key in ("units", "die", "design"):
        if key not in header:
            raise OutlineError(f"{path} has no {key.upper()} line, or a die that is not one rectangle")
    if "BLOCKAGES" not in counts and not found["BLOCKAGES"]:
        counts["BLOCKAGES"] = 0
        found["BLOCKAGES"] = [None]
    for name in wanted:
        if name not in counts or not found[name] or found[name][-1] is not None:
            raise OutlineError(f"{path}: section {name} is missing or has no END line")
        found[name].pop()
    return header, counts, found


def entries(lines):
    text = " ".join(lines)
    return [entry.strip() for entry in re.split(r"(?:^|\s)- ", text) if entry.strip()]


def read_pins(lines, count, units):
    pins = []
    for entry in entries(lines):
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(rf"\+ (?:PLACED|FIXED) {POINT} (\S+) ;", entry)
        shapes = re.findall(rf"\+ LAYER (\S+) {POINT} {POINT}", entry)
        if not (direction and use and place and shapes):
            raise OutlineError(f"pin {name} lacks its direction, use, placement or shape")
        if place.group(3) != "N":
            raise OutlineError(f"pin {name} is placed in orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units)
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1), "boxes": boxes})
    if len(pins) != count:
        raise OutlineError(f"PINS holds {len(pins)} pins, its header says {count}")
    return pins


def side(box, die):
    _, x0, y0, x1, y1 = box
    width, height = die
    touching = [name for name, hit in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                       ("north", y1 >= height)) if hit]
    if len(touching) != 1:
        raise OutlineError(f"a pin shape at ({x0}, {y0}) touches {touching or 'no edge'}")
    return touching[0]


def bus_names(names):
    buses = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    out = []
    for base, bits in buses.items():
        if bits == [None]:
            out.append(f"``{base}``")
            continue
        if None in bits or sorted(bits) != list(range(len(bits))):
            raise OutlineError(f"bus {base} is not one run of bits from 0")
        out.append(f"``{base}[{len(bits) - 1}:0]``")
    return ", ".join(out)


def directions(pins):
    short = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
    return ", ".join(sorted({short[pin["direction"]] for pin in pins}))


# tables
def paragraph(text):
    return textwrap.wrap(text, 120, break_on_hyphens=False)


def list_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out


def pin_rows(signal, die):
    grouped = {title: [] for title, _ in GROUPS}
    for pin in signal:
        titles = [title for title, pattern in GROUPS if re.fullmatch(rf"({pattern})(\[\d+\])?", pin["name"])]
        if len(titles) != 1:
            raise OutlineError(f"pin {pin['name']} belongs to {len(titles)} interfaces, not one")
        grouped[titles[0]].append(pin)
    rows = []
    for title, pins in grouped.items():
        if not pins:
            raise OutlineError(f"no pin of the {title}")
        sides = {side(box, die) for pin in pins for box in pin["boxes"]}
        layers = {box[0] for pin in pins for box in pin["boxes"]}
        if len(sides) != 1:
            raise OutlineError(f"the {title} has pins on {', '.join(sorted(sides))}")
        edge = sides.pop()
        along = [(box[1] + box[3]) / 2 if edge in ("south", "north") else (box[2] + box[4]) / 2
                 for pin in pins for box in pin["boxes"]]
        rows.append([title, bus_names(sorted((pin["name"] for pin in pins), key=natural)), directions(pins),
                     str(len(pins)), edge, ", ".join(sorted(layers)), f"{min(along):.3f} to {max(along):.3f}"])
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def control_rows(signal, die):
    rows = []
    for pin in sorted(signal, key=lambda pin: natural(pin["name"])):
        if not re.fullmatch(CONTROL_PINS, pin["name"]):
            continue
        box = pin["boxes"][0]
        rows.append([f"``{pin['name']}``", side(box, die), box[0], f"{(box[1] + box[3]) / 2:.3f}",
                     f"{(box[2] + box[4]) / 2:.3f}"])
    return rows


# Supply pins are described by their stripes: a width, a pitch and the span that most of them share, with any
# stripe of another length listed on its own.
def supply_rows(supply):
    rows = []
    for pin in supply:
        boxes = pin["boxes"]
        layers = {box[0] for box in boxes}
        if layers != {SUPPLY_LAYER}:
            raise OutlineError(f"supply pin {pin['name']} has shapes on {', '.join(sorted(layers))}")
        spans = Counter((round(box[2], 3), round(box[4], 3)) for box in boxes)
        common, count = spans.most_common(1)[0]
        full = sorted(box for box in boxes if (round(box[2], 3), round(box[4], 3)) == common)
        widths = {round(box[3] - box[1], 3) for box in full}
        pitches = Counter(round(b[1] - a[1], 3) for a, b in zip(full, full[1:]))
        rows.append([f"``{pin['name']}``", SUPPLY_LAYER, str(count), ", ".join(f"{width:.3f}" for width in widths),
                     ", ".join(f"{pitch:.3f}" for pitch in pitches), f"{full[0][1]:.3f} to {full[-1][3]:.3f}",
                     f"{common[0]:.3f} to {common[1]:.3f}"])
        for box in sorted(box for box in boxes if (round(box[2], 3), round(box[4], 3)) != common):
            rows.append([f"``{pin['name']}``", SUPPLY_LAYER, "1", f"{box[3] - box[1]:.3f}", "\\-",
                         f"{box[1]:.3f} to {box[3]:.3f}", f"{box[2]:.3f} to {box[4]:.3f}"])
    return rows


def blockage_rows(lines, count, units):
    found = entries(lines)
    if len(found) != count:
        raise OutlineError(f"BLOCKAGES holds {len(found)} entries, its header says {count}")
    kinds = {}
    for entry in found:
        match = re.match(rf"^(PLACEMENT|LAYER (\S+))(.*?)RECT {POINT} {POINT} ;$", entry)
        if not match:
            raise OutlineError(f"blockage not read: {entry}")
        kind = "placement" if match.group(1) == "PLACEMENT" else f"routing on {match.group(2)}"
        kind += ", soft" if "+ SOFT" in match.group(3) else ", hard"
        x0, y0, x1, y1 = (int(value) / units for value in match.groups()[3:])
        kinds.setdefault((kind, round(x1 - x0, 3), round(y1 - y0, 3)), []).append((x0, y0))
    rows = []
    for (kind, width, height), corners in sorted(kinds.items()):
        where = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(corners))
        rows.append([kind, str(len(corners)), f"{width:.3f} x {height:.3f}", where])
    return rows


def wiring_layers(lines):
    layers = set()
    for line in lines:
        layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)\b", line))
    if not layers:
        raise OutlineError("no routed wire found")
    return sorted(layers, key=natural)


def block(header, counts, found, run, path):
    units = header["units"]
    x0, y0, x1, y1 = header["die"]
    if (x0, y0) != (0, 0):
        raise OutlineError("the die does not start at the origin")
    die = (x1 / units, y1 / units)
    pins = read_pins(found["PINS"], counts["PINS"], units)
    supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if sorted(pin["name"] for pin in supply) != ["VDD", "VSS"]:
        raise OutlineError(f"supply pins are {', '.join(pin['name'] for pin in supply)}, not VDD and VSS")
    signal_layers = wiring_layers(found["NETS"])
    supply_layers = wiring_layers(found["SPECIALNETS"])

    text = [f"{BEGIN} (generated, do not edit)", ""]
    text += paragraph(f"Generated by ``make outline-table`` (``scripts/outline_table.py``) from the DEF of run {run} "
                      f"(``{Path(path).name}``, design ``{header['design']}``). Coordinates are in um from the die's "
                      f"lower left corner, and a pin's position is the centre of its shape.")
    text += [""]
    text += list_table(["outline", "value"], [
        ["die, width x height", f"{die[0]:.3f} x {die[1]:.3f} um"],
        ["die area", f"{die[0] * die[1]:,.1f} um2"],
    ])
    text += ["", f"Signal pins ({len(signal)}), by interface:", ""]
    text += list_table(["interface", "pins", "direction", "count", "side", "layer", "along the edge"],
                       pin_rows(signal, die))
    text += ["", "Clock, reset and mode pins:", ""]
    text += list_table(["pin", "side", "layer", "x", "y"], control_rows(signal, die))
    text += ["", "Supply pins:", ""]
    text += list_table(["net", "layer", "shapes", "width", "pitch", "x", "y"], supply_rows(supply))
    text += [""] + paragraph(f"The top's own wiring uses {signal_layers[0]} to {signal_layers[-1]} for signals and "
                             f"{supply_layers[0]} to {supply_layers[-1]} for the supplies.") + [""]
    if counts["BLOCKAGES"]:
        text += ["Blockages inside the block, lower left corners:", ""]
        text += list_table(["blockage", "count", "size", "at"], blockage_rows(found["BLOCKAGES"],
                                                                              counts["BLOCKAGES"], units))
    else:
        text += ["The DEF has no BLOCKAGES section: no placement or routing blockage stands inside the block."]
    text += ["", END]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--integration", required=True, type=Path)
    args = parser.parse_args()
    try:
        if not args.run.strip():
            raise OutlineError("the run must be named")
        header, counts, found = sections(args.def_path)
        text = block(header, counts, found, args.run, args.def_path)
        lines = args.integration.read_text().splitlines()
        starts = [i for i, line in enumerate(lines) if line.startswith(BEGIN)]
        ends = [i for i, line in enumerate(lines) if line.startswith(END)]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise OutlineError(f"{args.integration} needs one line starting {BEGIN!r} and one later starting {END!r}")
        lines = lines[:starts[0]] + text + lines[ends[0] + 1:]
    except (OutlineError, OSError, ValueError) as error:
        print(f"outline_table: {error}", file=sys.stderr)
        return 1
    args.integration.write_text("\n".join(lines) + "\n")
    print(f"outline of run {args.run} written to {args.integration}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
