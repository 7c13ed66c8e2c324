#!/usr/bin/env python3
"""Where the detailed router's violations lie on the top: counts by rule and
layer, by zone (the spine, each pocket, elsewhere) and by 20 um column of
the die, from the router's DRC report (5_route_drc.rpt and its per-iteration
copies)."""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_summary import read_markers  # noqa: E402

Violation = collections.namedtuple("Violation", "rule layer box nets")
DRC_BOX = r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)"

# The floorplan as built (flow/scripts/top_geometry.tcl; read off round 12's
# database): the spine between the tile rows, and each pocket's span, the
# notches of both tiles of its column.
SPINE = (70.200, 80.190)
POCKET_Y = (30.200, 120.190)
POCKET_X = ((1.296, 57.402), (136.512, 192.618), (271.728, 327.834), (406.944, 463.050))


def read_route_drc(path, tool):
    """The violations of a detailed-route DRC report, each with its rule,
    layer, box in um and nets. Stops on a report without entries or with an
    entry that does not read."""
    return [Violation(m.kind, m.layer, m.box, m.nets) for m in read_markers(path, tool, DRC_BOX)]


def zone(x, y):
    for number, (x0, x1) in enumerate(POCKET_X):
        if x0 <= x <= x1 and POCKET_Y[0] <= y <= POCKET_Y[1]:
            return f"P{number}"
    if SPINE[0] <= y <= SPINE[1]:
        return "spine"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=12)
    options = parser.parse_args()
    violations = read_route_drc(options.report, "route_drc_summary")
    rules = collections.Counter((v.rule, v.layer) for v in violations)
    zones = collections.Counter()
    columns = collections.Counter()
    for v in violations:
        x, y = (v.box[0] + v.box[2]) / 2, (v.box[1] + v.box[3]) / 2
        where = zone(x, y)
        zones[where] += 1
        columns[(int(x // 20) * 20, where)] += 1
    print(f"violations {len(violations)}")
    print("zones: " + ", ".join(f"{name} {count}" for name, count in sorted(zones.items())))
    print("rules: " + ", ".join(f"{rule} {layer} {count}" for (rule, layer), count in rules.most_common(options.top)))
    print("places (x from, zone): " + ", ".join(f"{x} {where} {count}"
                                                for (x, where), count in columns.most_common(options.top)))


if __name__ == "__main__":
    main()
