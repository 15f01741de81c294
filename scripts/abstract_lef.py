#!/usr/bin/env python3
import argparse
import re
import sys

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6"]
OPEN_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# minimum width, and the spacing table as rows of width and (run length, spacing), in um
def layer_rules(tech_file, layer):
    text = open(tech_file).read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        fail(f"no layer {layer} in {tech_file}")
    body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", match.group(1))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    rows = []
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        lengths = [float(value) for value in table.group(1).split()]
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            values = [float(value) for value in row.split()]
            rows.append((values[0], list(zip(lengths, values[1:]))))
    else:
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not spacing:
            fail(f"no spacing rule for {layer} in {tech_file}")
        rows.append((0.0, [(0.0, float(spacing.group(1)))]))
    return width, rows


def spacing_for(rows, width, run_length):
    spacing = None
    for row_width, steps in rows:
        if width >= row_width:
            spacing = [value for length, value in steps if run_length >= length][-1]
    return spacing


# A minimum-width wire on the track must keep the spacing that the table asks against the
# obstruction strip beside it, and the strip's width in turn follows from that spacing.
def open_half_width(tech_file, pitch_um, run_length_um):
    width, rows = layer_rules(tech_file, OPEN_LAYER)
    strip = pitch_um
    for _ in range(10):
        spacing = spacing_for(rows, max(width, strip), run_length_um)
        new_strip = pitch_um - (width + 2 * spacing)
        if abs(new_strip - strip) < 1e-9:
            break
        strip = new_strip
    if strip <= 0:
        fail(f"an opening of {width + 2 * spacing:.3f} um leaves no {OPEN_LAYER} strip between tracks {pitch_um:.3f} um apart")
    return width / 2 + spacing, width, spacing


# die, reserved track centres (blockages over the die height) and supply stripes, in DBU
def read_def(def_file):
    die = None
    units = None
    tracks = []
    straps = {net: {layer: [] for layer in SUPPLY_LAYERS} for net in SUPPLIES}
    section = None
    net = None
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_file) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("SPECIALNETS"):
                    section = "specialnets"
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "blockages":
                match = re.match(rf"\s*-\s+LAYER\s+{OPEN_LAYER}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    if y0 <= die[1] and y1 >= die[3]:
                        tracks.append((x0 + x1) // 2)
            elif section == "specialnets":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = segment.search(line)
                if match and net in straps and match.group(1) in SUPPLY_LAYERS:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    width, x0, y0 = int(width), int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = width // 2
                    # special wires stop at their end points
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    straps[net][layer].append(box)
    if die is None or units is None:
        fail(f"no die area or units in {def_file}")
    return units, die, sorted(tracks), straps


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rect(box, units):
    return "RECT " + " ".join(microns(value, units) for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, tracks, straps = read_def(args.def_file)
    if len(tracks) < 2:
        fail(f"found {len(tracks)} reserved {OPEN_LAYER} tracks in {args.def_file}")
    steps = sorted({b - a for a, b in zip(tracks, tracks[1:])})
    if len(steps) != 1:
        fail(f"the reserved tracks are not evenly spaced ({steps} DBU)")
    height = (die[3] - die[1]) / units
    half, width, spacing = open_half_width(args.tech, steps[0] / units, height)
    half_dbu = round(half * units)
    for net, layers in straps.items():
        for layer, boxes in layers.items():
            if not boxes:
                fail(f"no {net} stripes on {layer} in {args.def_file}")

    text = open(args.abstract).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {args.abstract}")
    name, body = macro.group(1), macro.group(2)
    if "  PIN " not in body:
        fail(f"no pins in {args.abstract}")
    head = body[: body.index("  PIN ")]
    blocks = re.findall(r"(^  PIN (\S+)\s*$.*?^  END \2\s*$\n)", body, re.M | re.S)
    signal_pins = [block for block, pin in blocks if pin not in SUPPLIES]
    if len(signal_pins) + len(SUPPLIES) != len(blocks):
        fail(f"expected {', '.join(SUPPLIES)} among the pins of {args.abstract}")

    # M7: strips between the openings, each opening a minimum-width wire and its spacing either side
    strips = []
    left = die[0]
    for x in tracks:
        if x - half_dbu > left:
            strips.append((left, die[1], x - half_dbu, die[3]))
        left = x + half_dbu
    if left < die[2]:
        strips.append((left, die[1], die[2], die[3]))

    out = []
    out.append(f"# generated-by: scripts/abstract_lef.py from {args.abstract} and {args.def_file}")
    out.append(f"# {OPEN_LAYER} open on {len(tracks)} reserved tracks, {microns(2 * half_dbu, units)} um each"
               f" ({width:g} um wire and {spacing:g} um on either side)")
    prolog = text[: macro.start()]
    out.extend(line for line in prolog.rstrip("\n").split("\n") if not line.startswith("# generated-by"))
    out.append(f"MACRO {name}")
    out.append(head.strip("\n"))
    for block in signal_pins:
        out.append(block.rstrip("\n"))
    for net, use in SUPPLIES.items():
        out.append(f"  PIN {net}")
        out.append("    DIRECTION INOUT ;")
        out.append(f"    USE {use} ;")
        out.append("    PORT")
        for layer in SUPPLY_LAYERS:
            out.append(f"      LAYER {layer} ;")
            out.extend(f"        {rect(box, units)}" for box in sorted(straps[net][layer]))
        out.append("    END")
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in BLOCKED:
        out.append(f"    LAYER {layer} ;")
        out.append(f"      {rect(die, units)}")
    out.append(f"    LAYER {OPEN_LAYER} ;")
    out.extend(f"      {rect(box, units)}" for box in strips)
    out.append("  END")
    out.append(f"END {name}")
    out.append("END LIBRARY")
    with open(args.output, "w") as output:
        output.write("\n".join(out) + "\n")
    print(f"abstract: {len(signal_pins)} signal pins, {' and '.join(SUPPLIES)} on {' and '.join(SUPPLY_LAYERS)}"
          f" ({', '.join(f'{net} {sum(len(b) for b in layers.values())} stripes' for net, layers in straps.items())}),"
          f" {OPEN_LAYER} in {len(strips)} strips around {len(tracks)} openings of {microns(2 * half_dbu, units)} um")


if __name__ == "__main__":
    main()
