#!/usr/bin/env python3
"""Compare a routed DEF before and after an ECO: instances added, removed, resized and moved, and nets changed."""

import argparse
import re
import sys


def statements(lines, section):
    """Yield the statements of one DEF section, each starting with '-' and ending with ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith(f"END {section}"):
            if current:
                raise ValueError(f"{section}: statement without its closing ';': {' '.join(current)[:80]}")
            return
        if not current and not stripped.startswith("-"):
            raise ValueError(f"{section}: unparsed line: {stripped[:80]}")
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"{section}: no END {section}")


def read_def(path):
    with open(path) as handle:
        lines = iter(handle.readlines())
    components = {}
    nets = {}
    special = {}
    found = set()
    for line in lines:
        head = line.split()
        if not head:
            continue
        if head[0] == "COMPONENTS":
            found.add("COMPONENTS")
            for text in statements(lines, "COMPONENTS"):
                match = re.match(r"-\s+(\S+)\s+(\S+)\s*(.*);$", text)
                if not match:
                    raise ValueError(f"COMPONENTS: unparsed statement: {text[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[name] = (master, place.groups() if place else None)
        elif head[0] in ("NETS", "SPECIALNETS"):
            section = head[0]
            found.add(section)
            target = nets if section == "NETS" else special
            for text in statements(lines, section):
                match = re.match(r"-\s+(\S+)\s*(.*);$", text)
                if not match:
                    raise ValueError(f"{section}: unparsed statement: {text[:80]}")
                name, rest = match.groups()
                split = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
                connections = rest[: split.start()] if split else rest
                # A wire is compared as the set of its pieces, since the router may write the same pieces in
                # another order.
                routing_text = rest[split.start():] if split else ""
                pieces = re.split(r"\s+NEW\s+", re.sub(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", routing_text))
                routing = tuple(sorted(piece.strip() for piece in pieces if piece.strip()))
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                use = re.search(r"\+\s+USE\s+(\S+)", rest)
                target[name] = (pins, routing, use.group(1) if use else "SIGNAL")
    missing = {"COMPONENTS", "NETS", "SPECIALNETS"} - found
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} section")
    return components, nets, special


def filler(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--stage-report", help="the stage's report, whose rerouted nets are checked against the DEFs")
    args = parser.parse_args()

    try:
        base_components, base_nets, base_special = read_def(args.base)
        eco_components, eco_nets, eco_special = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL compare: {error}")
        return 1

    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    resized = sorted(name for name in set(base_components) & set(eco_components)
                     if base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in set(base_components) & set(eco_components)
                   if base_components[name][1] != eco_components[name][1])

    print(f"qrd_top layout compared: {args.base} and {args.eco}")
    print(f"instances: {len(base_components)} before, {len(eco_components)} after")
    print(f"  added, not fillers: {len([n for n in added if not filler(eco_components[n][0])])}")
    for name in added:
        if not filler(eco_components[name][0]):
            print(f"    {name} {eco_components[name][0]} {eco_components[name][1]}")
    print(f"  fillers added: {len([n for n in added if filler(eco_components[n][0])])}")
    print(f"  removed, not fillers: {len([n for n in removed if not filler(base_components[n][0])])}")
    for name in removed:
        if not filler(base_components[name][0]):
            print(f"    {name} {base_components[name][0]}")
    print(f"  fillers removed: {len([n for n in removed if filler(base_components[n][0])])}")
    print(f"  resized: {len(resized)}")
    for name in resized:
        print(f"    {name} {base_components[name][0]} -> {eco_components[name][0]}")
    print(f"  moved: {len(moved)}")
    for name in moved:
        print(f"    {name} {base_components[name][1]} -> {eco_components[name][1]}")

    new_nets = sorted(set(eco_nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(eco_nets))
    common = set(base_nets) & set(eco_nets)
    reconnected = sorted(name for name in common if base_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in common if base_nets[name][1] != eco_nets[name][1])
    print(f"nets: {len(base_nets)} before, {len(eco_nets)} after")
    print(f"  added: {len(new_nets)} {' '.join(new_nets)}")
    print(f"  removed: {len(lost_nets)} {' '.join(lost_nets)}")
    print(f"  pins changed: {len(reconnected)} {' '.join(reconnected)}")
    print(f"  wires changed: {len(rerouted)}")
    clocks = [name for name in rerouted if eco_nets[name][2] == "CLOCK"]
    for name in rerouted:
        print(f"    {name} {eco_nets[name][2].lower()}")
    print(f"  clock nets among them: {len(clocks)}")

    special_changed = sorted(name for name in set(base_special) | set(eco_special)
                             if base_special.get(name, (None, None))[1] != eco_special.get(name, (None, None))[1])
    print(f"special nets with changed wires: {len(special_changed)} {' '.join(special_changed)}")

    if args.stage_report:
        try:
            with open(args.stage_report) as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL compare: {error}")
            return 1
        block = re.search(r"^nets rerouted: (\d+)\n((?:  \S+\n)*)", text, re.MULTILINE)
        if not block:
            print("FAIL compare: the stage report lists no rerouted nets")
            return 1
        planned = set(block.group(2).split())
        beyond = sorted(set(rerouted) - planned - set(new_nets))
        print(f"wires changed beyond the nets that the stage rerouted: {len(beyond)}")
        for name in beyond:
            print(f"    {name} {eco_nets[name][2].lower()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
