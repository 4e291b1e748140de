"""Manifest of the hand-off views: each file with its level, run, commit and checksum.

python3 manifest.py HANDOFF_DIR WORK_DIR COMMIT CONSTRAINTS_DIR LEVEL=RUN ...
"""

import hashlib
import os
import sys

handoff, work, commit, constraints = sys.argv[1:5]
runs = dict(argument.split("=", 1) for argument in sys.argv[5:])

DESCRIPTIONS = [
    (".gds", "layout"),
    (".lef", "abstract (write_abstract_lef)"),
    (".pg.v", "netlist with every placed cell and the supply pins, for LVS"),
    (".v", "logical netlist without physical-only cells or supplies, for timing and simulation"),
    (".spef", "parasitics, sign-off's extraction"),
    ("_shift_SS.lib", "timing model (write_timing_model), scan shift mode"),
    ("_shift_TT.lib", "timing model (write_timing_model), scan shift mode"),
    ("_shift_FF.lib", "timing model (write_timing_model), scan shift mode"),
    (".lib", "timing model (write_timing_model), functional mode"),
    (".sdc", "constraints, standalone"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    for ending, text in DESCRIPTIONS:
        if name.endswith(ending):
            return text
    return "?"


def read(name):
    with open(os.path.join(work, name)) as text:
        return text.read().rstrip()


dirty = [line for line in read("git_status.txt").splitlines() if line.strip()]
lines = ["Alzey-QRD hand-off views", ""]
lines.append(f"Generated at commit {commit}" + (f", work tree dirty ({len(dirty)} paths changed, listed at the end)."
                                                if dirty else ", clean work tree."))
lines.append("The routed databases come from the runs below, whose records in runs/ name the commits they were built at.")
lines.append("Written by make handoff (flow/handoff/handoff.mk). Each file below was read back as listed under"
             " Read-back.")
lines.append(f"The constraints were generated from {constraints}.")
lines.append("")
lines.append(f"{'level':10} {'run':16} sign-off verdict of the run")
for level, run in sorted(runs.items()):
    lines.append(f"{level:10} {run:16} {read(level + '_verdict.txt')}")
lines.append("")
lines.append("Notes")
lines.append("- qrd_top's timing models rest on the SRAMs' typical-only model (fakeram_256x128, fakeram_256x64),")
lines.append("  derated by 10% at every corner, so every figure of qrd_top's functional and shift models whose path")
lines.append("  passes through an SRAM is an estimate.")
lines.append("- The kit has one set of extraction rules, so the SPEF of SS, TT and FF is one extraction under three names.")
lines.append("- The SRAM cells in qrd_top.gds are empty: the kit has no layout for them.")
lines.append("- The SDC files count each port budget from a register's clock arrival at their corner, written out as a")
lines.append("  number, so each file serves its own corner only. The functional models hold scan_mode at 0 and leave")
lines.append("  scan_en free. qrd_top's shift models hold both at 1 and are timed by scan_clk alone.")
lines.append("- The supply pins of every model are pg_pin groups with the types of the abstract's POWER and GROUND pins,")
lines.append("  added after write_timing_model, which writes them as plain pins.")
lines.append("- qrd_top's clock tree arcs (min and max clock_tree_path) are its flat clock latency from each clock pin to")
lines.append("  every register and SRAM, the lanes' included, without derates. write_timing_model's own leave out the")
lines.append("  lanes' trees.")
lines.append("")
lines.append("Files")
rows = []
for level in sorted(runs):
    folder = os.path.join(handoff, level)
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        rows.append((f"{level}/{name}", runs[level], sha256(path), describe(name)))
width = max(len(row[0]) for row in rows)
for name, run, digest, text in rows:
    lines.append(f"{name:{width}} {run:16} {digest} {text}")
lines.append("")
lines.append("Read-back")
lines.extend(read("readback.txt").splitlines())
if dirty:
    lines.append("")
    lines.append("Changed paths of the work tree (git status --porcelain)")
    lines.extend(dirty)
with open(os.path.join(handoff, "manifest.txt"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"wrote {os.path.join(handoff, 'manifest.txt')} with {len(rows)} files")
