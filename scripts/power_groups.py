#!/usr/bin/env python3
"""Sum the sign-off's per-instance power (power/instances.tsv) by macro and register group.

Usage: power_groups.py BEFORE.tsv AFTER.tsv
Prints one row a group: instances and mW of each file, for the record of release 1.3.
"""
import collections
import csv
import re
import sys

# register groups by the start of their flop names, in the order of the specification's tables
GROUPS = [
    ("store load", r"u_store\.(write_data|write_index|node_count|loading)\b"),
    ("store record register", r"u_store\.record\b"),
    ("pack result entries", r"u_pack\.(entry_|g_entry)"),
    ("pack stream output", r"u_pack\.(stream_data|lane_out)\b"),
    ("stack top, depth, valid", r"u_walker\.u_stack_control\.(top|depth|top_valid)\b"),
    ("status snapshot", r"u_status\.snapshot\b"),
    ("counters and ERRORS", r"u_status\.(passes|nodes_tested|flits_sent|issue_stalls|errors)\b"),
    ("bank copies", r"u_regs\.copy\b"),
    ("lane distance", r"g_lane\[\d\]\.u_lane\.distance\b"),
    ("lane squares", r"g_lane\[\d\]\.u_lane\.square_"),
    ("lane sums", r"g_lane\[\d\]\.u_lane\.total_"),
    ("walker node pipeline", r"u_walker\.(node_addr|after|center|info|leaf|children|order_bad|range_bad|radius)"),
    ("pack path and flit", r"u_pack\.(path\d_|flit)"),
    ("result pipe", r"u_result\."),
    ("intake beats", r"u_intake\.g_buffer"),
]


def classify(name, cell):
    if cell.startswith("fakeram"):
        return "macro " + name.replace(".u_macro", "")
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                return group
        return "other registers"
    if name.startswith("clk"):
        return "clock tree buffers"
    return "other cells"


def load(path):
    power = collections.Counter()
    count = collections.Counter()
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no instances")
    for row in rows:
        group = classify(row["instance"], row["cell"])
        power[group] += float(row["total_w"]) * 1e3
        count[group] += 1
    return power, count


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, before_count = load(sys.argv[1])
    after, after_count = load(sys.argv[2])
    names = [g for g, _ in GROUPS] + ["other registers", "clock gates", "clock tree buffers", "other cells"]
    names = sorted({n for n in list(before) + list(after) if n.startswith("macro ")}) + names
    print(f"{'group':36} {'before':>7} {'mW':>7} {'after':>7} {'mW':>7}")
    for name in names:
        print(f"{name:36} {before_count[name]:7d} {before[name]:7.3f} {after_count[name]:7d} {after[name]:7.3f}")
    print(f"{'total, Liberty':36} {'':7} {sum(before.values()):7.3f} {'':7} {sum(after.values()):7.3f}")


if __name__ == "__main__":
    main()
