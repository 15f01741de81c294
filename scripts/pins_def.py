#!/usr/bin/env python3
"""Writes a layout's DEF without its wiring and without the cells of the masters named."""
import argparse
import re
import sys

WIRING = ("NETS", "SPECIALNETS", "BLOCKAGES", "FILLS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--drop-master", action="append", default=[], help="leave out the cells of this master")
    args = parser.parse_args()

    kept = []
    skipping = None
    in_components = False
    entry = []
    pins = components = dropped = 0
    with open(args.layout) as layout:
        for line in layout:
            words = line.split()
            if skipping:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if words and words[0] in WIRING and len(words) > 1 and words[1].isdigit():
                skipping = words[0]
                continue
            if words[:1] == ["PINS"]:
                pins = int(words[1])
            if words[:1] == ["COMPONENTS"]:
                in_components = True
                kept.append(None)
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                    kept[kept.index(None)] = f"COMPONENTS {components} ;\n"
                    kept.append(line)
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+\S+\s+(\S+)", entry[0])
                    if not match:
                        sys.exit(f"pins_def.py: FAIL: unparsed component {entry[0].strip()[:60]}")
                    if match.group(1) in args.drop_master:
                        dropped += 1
                    else:
                        kept.extend(entry)
                        components += 1
                    entry = []
                continue
            kept.append(line)
    if skipping or in_components or not pins or not components or not any(line and line.startswith("DIEAREA") for line in kept):
        sys.exit(f"pins_def.py: FAIL: {args.layout} has no outline, pins or cells, or a section without its end")
    with open(args.out, "w") as out:
        out.writelines(kept)
    print(f"pins_def.py: {args.out} holds the {pins} pins and {components} cells of {args.layout}, {dropped} cells left out")


if __name__ == "__main__":
    main()
