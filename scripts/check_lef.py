#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

OPEN_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6"]
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL: {message}")


def um(value):
    return f"{value:.3f}"


# macro size, pins {name: direction, use, shapes} and obstructions [(layer, box)]
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": []}
    lines = open(path).read().split("\n")
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
            fault(f"line {number} of {path}: the origin is not 0 0, which this check does not allow for")
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if in_obs:
                macro["obs"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                fault(f"line {number} of {path}: a rectangle outside any pin or obstruction")
        elif key in ("POLYGON", "PATH", "VIA"):
            fault(f"line {number} of {path}: {key} is not read by this check")
    return macro


# minimum width and spacing table of a routing layer in the technology LEF
def layer_rules(path, layer):
    text = open(path).read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        fault(f"no layer {layer} in {path}")
        return None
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
        rows.append((0.0, [(0.0, float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1)))]))
    return width, rows


def spacing(rules, width, run_length):
    found = 0.0
    for row_width, steps in rules[1]:
        if width >= row_width:
            found = [value for length, value in steps if run_length >= length][-1]
    return found


# ports of the interface manual's table, bits expanded, with their direction
def interface_ports(path):
    text = open(path).read()
    lanes = re.search(r"``LANES`` is (\d+)", text)
    ports = {}
    for name, direction, width in re.findall(r"^``(\w+)``\s+(in|out)\s+(\S+)", text, re.M):
        if width == "LANES":
            if not lanes:
                fault(f"{path} gives a width of LANES but no value of LANES")
                continue
            width = lanes.group(1)
        if not width.isdigit():
            fault(f"{path}: width {width} of {name} is not a number")
            continue
        bits = int(width)
        for bit in range(bits):
            ports[f"{name}[{bit}]" if bits > 1 else name] = DIRECTIONS[direction]
    return ports


# rows of the first simple table whose header names an edge, ports and layers; as in any
# simple table, a row with an empty first column continues the row above
def edge_table(path):
    lines = open(path).read().split("\n")
    border = re.compile(r"=+( +=+)+")
    for start, line in enumerate(lines[:-2]):
        if not border.fullmatch(line):
            continue
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]

        def cells(text):
            return [text[a:b if index < len(columns) - 1 else None].strip() for index, (a, b) in enumerate(columns)]

        header = [cell.lower() for cell in cells(lines[start + 1])]
        if "edge" not in header or "ports" not in header or "layers" not in header:
            continue
        edge_column, ports_column, layer_column = (header.index(name) for name in ("edge", "ports", "layers"))
        count_column = header.index("pins") if "pins" in header else None
        rows = []
        for text in lines[start + 3:]:
            if border.fullmatch(text):
                return rows
            if not text.strip():
                continue
            row = cells(text)
            names = re.findall(r"``([^`]+)``", row[ports_column])
            if not row[0] and rows:
                rows[-1]["ports"] += names
                continue
            count = row[count_column].replace(",", "") if count_column is not None else ""
            rows.append({"ports": names, "edge": row[edge_column].lower(), "layers": set(re.findall(r"M\d+", row[layer_column])),
                         "count": int(count) if count.isdigit() else None, "found": 0})
        return rows
    fault(f"no table of pins with edge, ports and layers columns in {path}")
    return []


def read_tracks(path):
    tracks = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        first = line.split()[0]
        if not re.fullmatch(r"-?\d+", first):
            fault(f"line {number} of {path} is not a track centre in DBU: {line}")
            continue
        tracks.append(int(first))
    return sorted(tracks)


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges


# x intervals left free by a set of boxes over [0, width]
def gaps(boxes, width):
    free = []
    left = 0.0
    for x0, x1 in sorted((box[0], box[2]) for box in boxes):
        if x0 > left + 1e-6:
            free.append((left, x0))
        left = max(left, x1)
    if left < width - 1e-6:
        free.append((left, width))
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    if macro["size"] is None:
        fault(f"no macro size in {args.lef}")
        print("lef check: FAIL")
        return 1
    width, height = macro["size"]
    print(f"lef: {args.lef}, {width:g} by {height:g} um, {len(macro['pins'])} pins")

    # ports against the interface manual
    expected = interface_ports(args.ports)
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(expected) - set(signals)):
        fault(f"port {name} of the interface manual has no pin")
    for name in sorted(set(signals) - set(expected)):
        fault(f"pin {name} is not a port of the interface manual")
    for name in sorted(set(signals) & set(expected)):
        if signals[name]["direction"] != expected[name]:
            fault(f"pin {name} is {signals[name]['direction']}, the interface manual has {expected[name]}")
        if signals[name]["use"] not in (None, "SIGNAL", "CLOCK"):
            fault(f"pin {name} has USE {signals[name]['use']}")
    print(f"ports: {len(signals)} signal pins, {len(expected)} port bits in the interface manual")

    # edges and layers against the integration notes
    rows = edge_table(args.edges)
    counts = {}
    for name, pin in sorted(signals.items()):
        base = name.split("[")[0]
        matches = [row for row in rows if any(fnmatch.fnmatchcase(base, pattern) for pattern in row["ports"])]
        if len(matches) != 1:
            fault(f"pin {name} matches {len(matches)} rows of the pin table of the integration notes")
            continue
        row = matches[0]
        if not pin["shapes"]:
            fault(f"pin {name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            edges = edge_of(box, width, height)
            if row["edge"] not in edges or layer not in row["layers"]:
                fault(f"pin {name} on the {' and '.join(edges) or 'inside'} edge ({layer}), "
                      f"the integration notes give {row['edge']} ({', '.join(sorted(row['layers']))})")
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
        row["found"] += 1
    for row in rows:
        if row["count"] is not None and row["count"] != row["found"]:
            fault(f"the integration notes give {row['count']} pins for {', '.join(row['ports'])}, the LEF has {row['found']}")
    print("edges: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) + " pins")

    # supply pins alone on M8 and M9
    for name, pin in sorted(macro["pins"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                fault(f"pin {name} has USE {pin['use']}, not {SUPPLIES[name]}")
            for layer in sorted(SUPPLY_LAYERS - layers):
                fault(f"pin {name} has no shape on {layer}")
        elif layers & SUPPLY_LAYERS:
            fault(f"signal pin {name} has a shape on {' and '.join(sorted(layers & SUPPLY_LAYERS))}")
    for name in SUPPLIES:
        if name not in macro["pins"]:
            fault(f"no supply pin {name}")
    upper_obstructions = [box for layer, box in macro["obs"] if layer in SUPPLY_LAYERS]
    if upper_obstructions:
        fault(f"{len(upper_obstructions)} obstructions on M8 or M9, where the chip routes between the straps")
    supply = [f"{name} {layer} {sum(1 for l, _ in macro['pins'][name]['shapes'] if l == layer)}"
              for name in SUPPLIES if name in macro["pins"] for layer in sorted(SUPPLY_LAYERS)]
    print(f"supply: {', '.join(supply)} shapes, no other pin on M8 or M9")

    # M1 to M6 blocked over the die
    for layer in BLOCKED:
        full = [box for l, box in macro["obs"] if l == layer and box[1] <= 1e-6 and box[3] >= height - 1e-6]
        left_open = gaps(full, width)
        if left_open:
            fault(f"{layer} is not blocked over the die, open from x {um(left_open[0][0])} to {um(left_open[0][1])} um")
    print(f"obstructions: {', '.join(BLOCKED)} checked over the die")

    # M7: openings exactly at the reserved tracks, each wide enough for a wire there
    rules = layer_rules(args.tech, OPEN_LAYER)
    if rules is None:
        print("lef check: FAIL")
        return 1
    tracks = read_tracks(args.tracks)
    if not tracks:
        fault(f"no reserved track in {args.tracks}")
    m7 = [box for layer, box in macro["obs"] if layer == OPEN_LAYER]
    full = [box for box in m7 if box[1] <= 1e-6 and box[3] >= height - 1e-6]
    openings = gaps(m7, width)
    partial = [gap for gap in gaps(full, width) if gap not in openings]
    for gap in partial:
        fault(f"M7 is open over part of the die height only, x {um(gap[0])} to {um(gap[1])} um")
    open_tracks = set()
    for track in tracks:
        x = track / 1000.0
        blocking = [box for box in m7 if box[0] < x + rules[0] / 2 and box[2] > x - rules[0] / 2]
        if blocking:
            fault(f"reserved track at x {um(x)} um covered by the M7 obstruction {' '.join(f'{v:g}' for v in blocking[0])}")
            continue
        too_close = []
        for box in m7:
            clearance = box[0] - x if box[0] >= x else x - box[2]
            run = min(box[3], height) - max(box[1], 0.0)
            needed = rules[0] / 2 + spacing(rules, max(rules[0], box[2] - box[0]), run)
            if clearance < needed - 1e-6:
                too_close.append((clearance, needed, box))
        if too_close:
            clearance, needed, box = min(too_close)
            fault(f"reserved track at x {um(x)} um covered: the M7 obstruction {' '.join(f'{v:g}' for v in box)} "
                  f"is {um(clearance)} um from its centre, {um(needed)} um needed")
            continue
        open_tracks.add(track)
        for name, pin in macro["pins"].items():
            for layer, box in pin["shapes"]:
                if layer == OPEN_LAYER and box[0] < x + rules[0] / 2 and box[2] > x - rules[0] / 2:
                    fault(f"pin {name} lies on the reserved track at x {um(x)} um")
    for gap in openings:
        inside = [track for track in tracks if gap[0] * 1000 <= track <= gap[1] * 1000]
        if not inside:
            fault(f"M7 open from x {um(gap[0])} to {um(gap[1])} um, where no track is reserved")
    widths = sorted({round(gap[1] - gap[0], 4) for gap in openings if 0 < gap[0] and gap[1] < width})
    print(f"tracks: {len(tracks)} reserved in {args.tracks}, {len(openings)} M7 openings in the LEF, "
          f"{len(open_tracks)} reserved tracks open, inner openings {', '.join(f'{w:g}' for w in widths)} um")

    print(f"lef check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
