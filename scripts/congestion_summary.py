#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()
    entries = open(options.report).read().split("violation type: ")[1:]
    if not entries:
        sys.exit(f"congestion_summary: no entries in {options.report}")
    totals = collections.Counter()
    nets = {"H": collections.Counter(), "V": collections.Counter()}
    places = collections.Counter()
    for entry in entries:
        kind = entry[0]
        usage = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", entry)
        if not usage or not box:
            sys.exit(f"congestion_summary: cannot read entry: {entry[:200]}")
        capacity, _, overflow = map(int, usage.groups())
        x, y = float(box.group(1)), float(box.group(2))
        zone = "no capacity" if capacity == 0 else "with capacity"
        totals[(kind, zone)] += overflow
        places[(kind, int(x // 40) * 40, int(y // 30) * 30)] += overflow
        for net in re.findall(r"net:(\S+)", entry):
            group = re.sub(r"\\\[\d+\\\]", "[]", net)
            group = re.sub(r"(_\d+_|net\d+)$", "*", group)
            nets[kind][group] += 1
    print(f"overflow total {sum(totals.values())}")
    for (kind, zone), value in sorted(totals.items()):
        print(f"  {kind} {zone:14s} {value}")
    for kind in "HV":
        print(f"{kind} nets: " + ", ".join(f"{name} {count}" for name, count in nets[kind].most_common(options.top)))
    print("places (kind, x, y in um): " + ", ".join(f"{k} {v}" for k, v in places.most_common(options.top)))


if __name__ == "__main__":
    main()
