#!/usr/bin/env python3

import re
import sys
from collections import defaultdict

CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    return [s.strip() for s in body.split(";") if s.strip()]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    aliases = {}
    loads = defaultdict(list)
    for statement in statements(text):
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(2)] = aliases.get(assign.group(2), []) + [assign.group(1)]
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("input", "output", "wire", "module", "endmodule"):
            continue
        master, name = instance.group(1), instance.group(2)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", instance.group(3)))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"):
                loads[net].append((name, pin))
    return text, cells, aliases, loads


def trace(chain, cells, aliases, loads):
    """Follow scan_in[chain] through flops, buffers and inverters to scan_out[chain]."""
    net = f"scan_in[{chain}]"
    port = f"scan_out[{chain}]"
    length = 0
    invert = 0
    seen = set()
    while True:
        if net == port or port in aliases.get(net, []):
            return length, invert
        step = None
        frontier = [(net, 0)]
        for _ in range(8):
            nxt = []
            for candidate, parity in frontier:
                if candidate == port or port in aliases.get(candidate, []):
                    return length, invert ^ parity
                for name, pin in loads.get(candidate, []):
                    master, pins = cells[name]
                    if pin == "SI" and master.startswith("SDF"):
                        step = (name, pins["QN"], parity)
                        break
                    if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        nxt.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
                if step:
                    break
            if step or not nxt:
                break
            frontier = nxt
        if not step:
            raise SystemExit(f"chain {chain}: no scan flop or scan_out[{chain}] after {length} flops, at net {net}")
        name, net, parity = step
        if name in seen:
            raise SystemExit(f"chain {chain}: loops back to {name}")
        seen.add(name)
        length += 1
        invert ^= parity ^ 1


SPARE = re.compile(r"spare_[0-9]+_")


def main():
    netlist, sim_netlist, include = sys.argv[1:4]
    text, cells, aliases, loads = parse(netlist)
    # spare flops keep SE and SI on their tie cell until an ECO uses them
    spares = sum(1 for name, (master, _) in cells.items() if master.startswith("SDF") and SPARE.match(name))
    flops = sum(1 for name, (master, _) in cells.items() if master.startswith("SDF") and not SPARE.match(name))
    chains = [trace(chain, cells, aliases, loads) for chain in range(CHAINS)]
    for chain, (length, invert) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")
    print(f"scan flops: {flops}, in chains: {sum(length for length, _ in chains)}, spare scan flops outside the chains: {spares}")
    if sum(length for length, _ in chains) != flops:
        raise SystemExit("the chains do not hold every scan flop")

    # the kit's models are RVT only and the same function serves every Vt
    kept = []
    for line in text.splitlines(keepends=True):
        kept.append(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
    sim_text = "".join(kept)
    sim_text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$", "", sim_text, flags=re.M)
    sim_text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*;\s*$", "", sim_text, flags=re.M)
    with open(sim_netlist, "w") as handle:
        handle.write(sim_text)
    with open(include, "w") as handle:
        handle.write(f"// made by scripts/scan_chains.py from {netlist}\n")
        handle.write("localparam int CHAIN_LENGTH [8] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERT [8] = '{" + ", ".join(str(int(invert)) for _, invert in chains) + "};\n")


if __name__ == "__main__":
    main()
