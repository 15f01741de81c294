#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


# a via draws its cut and an enclosure on the metal below and above, so it counts on all three
def lef_via_layers(lef_path):
    layers = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].append(words[1].rstrip(";"))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return {name: found for name, found in layers.items() if found}


def read_def(path, vias):
    text = open(path).read()
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    vias = dict(vias)
    if via_section:
        for entry in via_section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            found = list(layers.groups()) if layers else sorted(set(re.findall(r"RECT (\S+)", entry)))
            if match and found:
                vias[match.group(1)] = found

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: {path} has no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        head, _, wiring = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        shapes = set()
        for statement in re.split(r"\bNEW\b", wiring) if wiring else []:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            x = y = None
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2:
                        x = x if values[0] == "*" else int(values[0])
                        y = y if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index + 1)
                    box = tuple(int(value) for value in tokens[index + 1:close + 1] if value not in "()")
                    shapes.add((layer, "rect", x, y) + box)
                    index = close + 1
                elif token in vias:
                    for via_layer in vias[token]:
                        shapes.add((via_layer, "via", token, x, y))
                    index += 1
                else:
                    index += 1
            for start, end in zip(points, points[1:]):
                shapes.add((layer, "wire") + tuple(sorted((start, end))))
            if len(points) == 1 and not any(token in vias for token in tokens):
                shapes.add((layer, "point", points[0]))
        nets[name] = (pins, shapes)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_layers.py TECH.lef BEFORE.def AFTER.def")
    vias = lef_via_layers(sys.argv[1])
    before = read_def(sys.argv[2], vias)
    after = read_def(sys.argv[3], vias)

    layers = defaultdict(lambda: [set(), 0, 0])
    rewired = []
    rerouted = []
    for name in sorted(set(before) | set(after)):
        pins_before, shapes_before = before.get(name, (frozenset(), set()))
        pins_after, shapes_after = after.get(name, (frozenset(), set()))
        if pins_before != pins_after:
            rewired.append(name)
        if shapes_before != shapes_after:
            rerouted.append(name)
            for shape in shapes_before - shapes_after:
                layers[shape[0]][0].add(name)
                layers[shape[0]][1] += 1
            for shape in shapes_after - shapes_before:
                layers[shape[0]][0].add(name)
                layers[shape[0]][2] += 1

    print(f"nets: {len(before)} before, {len(after)} after, {len(set(after) - set(before))} new, "
          f"{len(set(before) - set(after))} gone")
    print(f"nets with changed connections: {len(rewired)}")
    for name in rewired:
        print(f"  connections {name}")
    print(f"nets with changed wiring: {len(rerouted)}")
    for name in rerouted:
        print(f"  wiring {name}")
    order = sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0))
    print("layers with changed shapes:", " ".join(order) if order else "none")
    for layer in order:
        nets, removed, added = layers[layer]
        print(f"  {layer}: {len(nets)} nets, {removed} shapes removed, {added} added")


if __name__ == "__main__":
    main()
