#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# writer and readers of each file of the package; a name in braces is the tool of that role in --tool
ROLES = [
    ("layout/final.def", "{layout} (routing and ECO stages)", "{openroad} (read_def), {klayout} (GDS), {signoff}, the chip's router"),
    ("layout/final.odb", "{openroad} (read_def, write_db)", "{openroad} (read_db)"),
    ("layout/final.gds", "{klayout} (the stock flow's def2stream.py)", "{signoff} (DRC, LVS), the chip's GDS merge"),
    ("views/*.lef", "{layout} (write_abstract_lef), then scripts/abstract_lef.py", "the chip's placer and router, scripts/check_lef.py"),
    ("views/*.lib", "{layout} (write_timing_model), one session a corner", "the chip's timer ({sta}, {openroad}), scripts/compare_liberty.tcl"),
    ("views/*.spef", "{layout} (extract_parasitics, write_spef)", "{sta} (flat timing, scripts/compare_liberty.tcl, scripts/insertion.tcl)"),
    ("views/*.v", "{layout} (write_verilog)", "{sta}, the chip's netlist"),
    ("views/*.sdc", "{layout} (write_sdc from constraints/)", "{sta}, {openroad}"),
    ("views/clock_insertion.txt", "{sta} (scripts/insertion.tcl)", "the chip's clock tree"),
    ("checks/check_rules.tcl", "the project (copy)", "{openroad}"),
    ("checks/clock_walk.tcl", "the project (copy)", "{openroad}, sourced by check_rules.tcl"),
    ("checks/rules.rpt", "{openroad} (checks/check_rules.tcl)", "people"),
    ("checks/rules_summary.txt", "make (summary lines of the rule check's log)", "people"),
    ("checks/rules_m7_tracks.txt", "{openroad} (the rule check)", "scripts/check_lef.py"),
    ("checks/lef_check.txt", "{python} (scripts/check_lef.py)", "people"),
    ("checks/liberty_check_*.txt", "{sta} (scripts/compare_liberty.tcl)", "people"),
    ("doc/*.rst", "the project (copy)", "people"),
    ("flow/*", "the project (copy)", "make, {layout}, {synthesis}, {simulator}, {equivalence}, {openroad}, {klayout}"),
    ("changes/layers.txt", "{python} (scripts/eco_layers.py, against the DEF of the release the ECO started from)", "people, the chip's mask order"),
    ("changes/views_against_1.4.txt", "make (each view against release 1.4's package)", "people, the chip's integration"),
    ("work/*.log", "the tool of each session", "people"),
    ("work/*", "make and the sessions of the package", "the package's own steps"),
]

VERDICTS = [
    ("checks/lef_check.txt", r"^lef check: (.*)$"),
    ("checks/liberty_check_slow.txt", r"^liberty slow: (worst .*)$"),
    ("checks/liberty_check_fast.txt", r"^liberty fast: (worst .*)$"),
    ("checks/rules_summary.txt", r"^(rules failed: .*)$"),
]


def named(text, tools):
    return re.sub(r"\{(\w+)\}", lambda match: tools[match.group(1)].split()[0], text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# cells of the GDS that hold no shape, such as the macros that the kit gives no layout
def empty_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    empty = []
    for cell in layout.each_cell():
        if all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()) and cell.child_instances() == 0:
            empty.append(cell.name)
    return sorted(empty), layout.top_cell().name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("--tool", action="append", default=[], help="role=version line")
    parser.add_argument("--level", default="let_builder")
    args = parser.parse_args()
    tools = dict(item.split("=", 1) for item in args.tool)
    for role, version in tools.items():
        if not version.strip():
            sys.exit(f"FAIL: no version of the {role} tool")

    files = []
    for folder, _, names in os.walk(args.package):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.package)
            if relative != "MANIFEST.txt":
                files.append(relative)
    files.sort(key=lambda name: (name.startswith("work/"), name))

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").split("\n") if line.strip()]

    gds = os.path.join(args.package, "layout/final.gds")
    if not os.path.exists(gds):
        sys.exit(f"FAIL: no {gds}")
    boxes, top = empty_cells(gds)
    macros = [name for name in boxes if name.startswith("fakeram")]
    if not macros:
        sys.exit(f"FAIL: no empty fakeram cell in {gds}, so the macros' state is unknown")

    out = ["# generated-by: scripts/manifest.py", ""]
    out.append(f"package: {args.package}, level {args.level}, {len(files)} files")
    out.append(f"commit: {commit}")
    out.append("tree: clean" if not changes else f"tree: not clean, {len(changes)} changed or new paths")
    out.extend(f"  {line}" for line in changes)
    out.append("")
    out.append("tools:")
    out.extend(f"  {role:<12} {version.strip()}" for role, version in tools.items())
    out.append("")
    out.append(f"GDS: top cell {top}. The fakeram macros are black boxes, because the kit has no layout for")
    out.append(f"them. The cells {', '.join(macros)} hold no shape, and DRC and LVS take them as their LEF pins.")
    out.append("")
    changes_path = os.path.join(args.package, "changes/layers.txt")
    if os.path.exists(changes_path):
        lines = open(changes_path).read().split("\n")
        layers = next((line for line in lines if line.startswith("layers with changed shapes:")), None)
        if layers is None:
            sys.exit(f"FAIL: {changes_path} names no changed layers")
        start = "release 1.4" if args.level == "let_builder_eco2" else "release 1.0"
        out.append(f"changed from {start} (changes/layers.txt):")
        out.extend(f"  {line.strip()}" for line in lines
                   if line.startswith(("nets with", "layers with")) or re.match(r"^  [MV]\d+: ", line))
        out.append("")
    views_path = os.path.join(args.package, "changes/views_against_1.4.txt")
    if os.path.exists(views_path):
        out.append("views against release 1.4's package (changes/views_against_1.4.txt):")
        out.extend(f"  {line.strip()}" for line in open(views_path).read().split("\n") if line.strip())
        out.append("")
    elif args.level == "let_builder_eco2":
        sys.exit(f"FAIL: level {args.level} has no changes/views_against_1.4.txt")
    if os.path.exists(changes_path):
        pass
    elif args.level == "let_builder_1ghz":
        out.append("release 1.2 is a new layout: every layer and mask is new, and the outline, the pins and the")
        out.append("abstract LEF are those of release 1.0 (sign-off's frozen check against the routed 1.0 DEF).")
        out.append("")
    elif args.level == "let_builder_lp":
        out.append("release 1.3 is a new layout: every layer and mask is new, and the outline, the pins and the")
        out.append("abstract LEF are those of release 1.0 (sign-off's frozen check against the routed 1.0 DEF).")
        out.append("")
    elif args.level == "let_builder_compact":
        out.append("release 1.4 is a new layout in a smaller outline: every layer and mask is new, and every pin")
        out.append("keeps the edge, layer and order along the edge of release 1.0 (sign-off's frozen check of")
        out.append("pin_order and ports against the routed 1.0 DEF), while the outline and the pin positions change.")
        out.append("")
    elif args.level == "let_builder_2k":
        out.append("release 2.0 is a new layout in its own outline with other store macros: every layer and mask")
        out.append("is new, and every pin keeps the edge, layer and order along the edge of release 1.5 (sign-off's")
        out.append("frozen check of pin_order and ports against the routed 1.5 DEF), while the outline and the pin")
        out.append("positions change.")
        out.append("")
    elif args.level != "let_builder":
        sys.exit(f"FAIL: level {args.level} has no changes/layers.txt")
    out.append("checks:")
    for name, pattern in VERDICTS:
        path = os.path.join(args.package, name)
        found = None
        if os.path.exists(path):
            for line in open(path):
                match = re.match(pattern, line.rstrip("\n"))
                if match:
                    found = match.group(1)
        out.append(f"  {name:<32} {found if found else 'NOT RUN or no verdict'}")
    out.append("")
    out.append("files (sha256, size in bytes, written by, read by):")
    unknown = []
    for name in files:
        role = next((entry for entry in ROLES if fnmatch.fnmatch(name, entry[0])), None)
        if role is None:
            unknown.append(name)
            continue
        path = os.path.join(args.package, name)
        out.append(f"{sha256(path)}  {os.path.getsize(path):>10}  {name}")
        out.append(f"    written by {named(role[1], tools)}; read by {named(role[2], tools)}")
    if unknown:
        sys.exit(f"FAIL: no writer known for {', '.join(unknown)}")
    with open(os.path.join(args.package, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(out) + "\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}, tree {'clean' if not changes else 'not clean'},"
          f" black boxes {', '.join(macros)}")


if __name__ == "__main__":
    main()
