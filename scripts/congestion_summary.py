#!/usr/bin/env python3
import argparse
import collections
import re
import sys


Entry = collections.namedtuple("Entry", "kind capacity usage overflow box nets")
Marker = collections.namedtuple("Marker", "text kind box layer nets")

CONGESTION_BOX = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"


def read_markers(path, tool, box_pattern):
    """The entries of a router's marker report (global route's congestion,
    detailed route's DRC), each with its text, its first line, its box in um
    and the layer if box_pattern takes a fifth group, and its nets. Stops on
    a report without entries or with an entry whose box does not read."""
    entries = open(path).read().split("violation type: ")[1:]
    if not entries:
        sys.exit(f"{tool}: no entries in {path}")
    markers = []
    for entry in entries:
        box = re.search(box_pattern, entry)
        if not box:
            sys.exit(f"{tool}: cannot read entry: {entry[:200]}")
        groups = box.groups()
        markers.append(Marker(entry, entry.split("\n", 1)[0].strip(), tuple(float(v) for v in groups[:4]),
                              groups[4] if len(groups) > 4 else None, re.findall(r"net:(\S+)", entry)))
    return markers


def read_congestion(path, tool):
    """The overflowed cells of a global-route congestion report, each with
    its direction (H or V), figures, box in um and nets. Stops on a report
    without entries or with an entry that does not read."""
    cells = []
    for marker in read_markers(path, tool, CONGESTION_BOX):
        usage = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", marker.text)
        if not usage:
            sys.exit(f"{tool}: cannot read entry: {marker.text[:200]}")
        cells.append(Entry(marker.text[0], *map(int, usage.groups()), marker.box, marker.nets))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()
    totals = collections.Counter()
    nets = {"H": collections.Counter(), "V": collections.Counter()}
    places = collections.Counter()
    for cell in read_congestion(options.report, "congestion_summary"):
        x, y = cell.box[:2]
        zone = "no capacity" if cell.capacity == 0 else "with capacity"
        totals[(cell.kind, zone)] += cell.overflow
        places[(cell.kind, int(x // 40) * 40, int(y // 30) * 30)] += cell.overflow
        for net in cell.nets:
            group = re.sub(r"\\\[\d+\\\]", "[]", net)
            group = re.sub(r"(_\d+_|net\d+)$", "*", group)
            nets[cell.kind][group] += 1
    print(f"overflow total {sum(totals.values())}")
    for (kind, zone), value in sorted(totals.items()):
        print(f"  {kind} {zone:14s} {value}")
    for kind in "HV":
        print(f"{kind} nets: " + ", ".join(f"{name} {count}" for name, count in nets[kind].most_common(options.top)))
    print("places (kind, x, y in um): " + ", ".join(f"{k} {v}" for k, v in places.most_common(options.top)))


if __name__ == "__main__":
    main()
