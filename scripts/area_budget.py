#!/usr/bin/env python3
"""Placed cell area by floorplan region and by unit, read from a DEF and the cell LEFs.

Cells named after a unit's registers (u_pack.*, g_lane[2].*) belong to that unit. Cells that
synthesis and repair named anew (_123_, hold*, rebuffer*) take the unit that most of their
neighbours on small nets have, repeated until nothing changes. Padding is one site on each side
of every flop, clock gate and cell of four or more inputs, as the flow sets it.
"""
import argparse
import collections
import re
import sys

SITE = 54
HALO = 1080

UNITS = [
    (r"^u_pack[._]", "pack"),
    (r"^u_intake[._]", "intake"),
    (r"^u_result_pipe[._]|^u_result[._]", "result pipe"),
    (r"^u_walker[._]", "walker"),
    (r"^g_lane\[\d+\][._]|^u_lane", "lanes"),
    (r"^u_store[._]", "store"),
    (r"^u_status[._]", "status"),
    (r"^u_regs[._]", "regs"),
    (r"^u_(core|fabric)_reset[._]|^u_sync", "resets and synchronizers"),
    (r"^spare_", "spares"),
    (r"^(clkbuf|clkload|clkinv|cts)", "clock tree"),
    (r"^(PHY_EDGE|TAP)", "taps"),
]


def fail(message):
    print(f"area_budget: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "inputs": 0, "sequential": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "DIRECTION" and words[1] == "INPUT" and pin not in ("VDD", "VSS"):
                    masters[name]["inputs"] += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        master["sequential"] = bool(re.match(r"(SDF|DFF|ICG|DHL|DLL|ASYNC)", name))
    return {name: master for name, master in masters.items() if master["size"] is not None}


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    regions = {name: tuple(map(int, box)) for name, *box in
               re.findall(r"^\s+- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", section(text, "REGIONS"), re.M)}
    components = {}
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif entry.strip():
            fail(f"{path}: unparsed component {entry.strip()[:60]}")
    nets = []
    for entry in section(text, "NETS").split(";")[1:]:
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets.append([name.replace("\\", "") for name, _ in pins if name != "PIN"])
    return (int(die.group(1)), int(die.group(2))), rows, regions, components, nets


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        return ""
    return text[start:end]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def label_units(components, nets):
    units = {name: unit_of(name) for name in components}
    neighbours = collections.defaultdict(list)
    for pins in nets:
        if 2 <= len(pins) <= 24:
            for name in pins:
                neighbours[name].extend(other for other in pins if other != name)
    for _ in range(40):
        changed = 0
        for name, unit in list(units.items()):
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if units.get(other))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {name: unit or "unassigned" for name, unit in units.items()}


def regions_of(components, masters, regions, rows):
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = masters[master]["size"]
            macros[name] = (x, y, x + width, y + height)
    records = sorted((box for name, box in macros.items() if "record" in name))
    payloads = sorted((box for name, box in macros.items() if "payload" in name))
    queues = [box for name, box in macros.items() if "queue" in name]
    if len(records) != 4 or len(payloads) != 4 or len(queues) != 1:
        fail("expected four record macros, four payload macros and one queue")
    queue = queues[0]
    core_x0 = min(x for x, y, count, step in rows)
    core_x1 = max(x + count * step for x, y, count, step in rows)
    core_y0 = min(y for x, y, count, step in rows)
    core_y1 = max(y for x, y, count, step in rows) + 270
    south_top = payloads[0][3] + HALO
    north_bottom = records[0][1] - HALO
    strip = regions.get("stream_out")
    if strip is None or "stage1" not in regions or "stage2" not in regions:
        fail("regions stage1, stage2 and stream_out not all in the DEF")
    if queue[1] >= south_top:
        # queue in the band over the gap between the payload pairs, stream strip in the gap
        channel = 14490
        boxes = [
            ("stage 1 region", regions["stage1"]),
            ("stage 2 region", regions["stage2"]),
            ("stream strip", strip),
            ("north gap", (records[1][2], north_bottom, records[2][0], core_y1)),
            ("north pair channels", [(records[0][2], north_bottom, records[1][0], core_y1),
                                     (records[2][2], north_bottom, records[3][0], core_y1)]),
            ("south pair channels", [(payloads[0][2], core_y0, payloads[1][0], south_top),
                                     (payloads[2][2], core_y0, payloads[3][0], south_top)]),
            ("south gap", (payloads[1][2], core_y0, payloads[2][0], south_top)),
            ("queue pin channel", (queue[0] - channel, queue[1], queue[0], queue[3])),
            ("beside the queue", (queue[2], queue[1], queue[2] + channel, queue[3])),
            ("above the queue", (queue[0] - channel, queue[3], queue[2] + channel, queue[3] + channel)),
            ("middle band", (core_x0, south_top, core_x1, north_bottom)),
            ("edges", (core_x0, core_y0, core_x1, core_y1)),
        ]
        return [(label, box if isinstance(box, list) else [box]) for label, box in boxes]
    boxes = [
        ("stage 1 region", regions["stage1"]),
        ("stage 2 region", regions["stage2"]),
        ("stream strip", strip),
        ("middle band", (core_x0, south_top, core_x1, north_bottom)),
        ("north gap", (records[1][2], north_bottom, records[2][0], core_y1)),
        ("north pair channels", [(records[0][2], north_bottom, records[1][0], core_y1),
                                 (records[2][2], north_bottom, records[3][0], core_y1)]),
        ("south pair channels", [(payloads[0][2], core_y0, payloads[1][0], south_top),
                                 (payloads[2][2], core_y0, payloads[3][0], south_top)]),
        ("pocket above the queue", (payloads[1][2], queue[3], payloads[2][0], south_top)),
        ("queue pin channel", (payloads[1][2], strip[3], queue[0], queue[3])),
        ("queue east side", (queue[2], strip[3], payloads[2][0], queue[3])),
        ("edges", (core_x0, core_y0, core_x1, core_y1)),
    ]
    return [(label, box if isinstance(box, list) else [box]) for label, box in boxes]


def inside(x, y, boxes):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--units", action="store_true", help="also list each region's area by unit")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    die, rows, regions, components, nets = read_def(args.def_file)
    if not rows or not components:
        fail(f"{args.def_file}: no rows or no components")
    units = label_units(components, nets)
    boxes = regions_of(components, masters, regions, rows)

    # row area of each region, each row site counted in the first region that holds it
    row_area = collections.Counter()
    for x, y, count, step in rows:
        for site in range(count):
            sx = x + site * step + step // 2
            for label, region in boxes:
                if inside(sx, y + 135, region):
                    row_area[label] += step * 270
                    break

    cell_area = collections.Counter()
    padded_area = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master not in masters:
            fail(f"master {master} of {name} is in no LEF")
        width, height = masters[master]["size"]
        pad = 2 * SITE * height if masters[master]["sequential"] or masters[master]["inputs"] >= 4 else 0
        centre = (x + width // 2, y + height // 2)
        label = next((label for label, region in boxes if inside(*centre, region)), None)
        if label is None:
            fail(f"{name} at {x} {y} lies in no region")
        cell_area[label] += width * height
        padded_area[label] += width * height + pad
        by_unit[label][units[name]] += width * height + pad
        totals[units[name]] += width * height + pad

    square = 1e6
    print(f"{'region':<24} {'rows um2':>9} {'cells um2':>10} {'padded um2':>10} {'density %':>9}")
    for label, _ in boxes:
        rows_um2 = row_area[label] / square
        density = 100.0 * padded_area[label] / row_area[label] if row_area[label] else 0.0
        print(f"{label:<24} {rows_um2:9.0f} {cell_area[label] / square:10.0f} {padded_area[label] / square:10.0f} {density:9.1f}")
        if args.units:
            for unit, area in by_unit[label].most_common():
                print(f"    {unit:<28} {area / square:8.0f}")
    print(f"{'all':<24} {sum(row_area.values()) / square:9.0f} {sum(cell_area.values()) / square:10.0f} "
          f"{sum(padded_area.values()) / square:10.0f} {100.0 * sum(padded_area.values()) / sum(row_area.values()):9.1f}")
    print("padded area by unit, um2: " + ", ".join(f"{unit} {area / square:.0f}" for unit, area in totals.most_common()))


if __name__ == "__main__":
    main()
