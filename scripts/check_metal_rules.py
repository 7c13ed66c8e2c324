"""Metal spacing and bend rules of the ASAP7 design rule manual on a whole GDS.

The sign-off command's drc check runs the flow's KLayout deck on a sample
of 10 um windows of a large die, so most of the die is not read there. Of
the deck's rules, its M1 to M3 spacing rules drop every marker that touches
an edge of the class that another rule is for: a gap between a wire's end
and another wire's side (tip to side) is reported by none of them. This
check stands in for those two gaps, for the routing layers M2 to M7 only,
over the whole die:

- M2, M3 (Table 3.12.1, M1-M3 design rules; M1 is the cells' layer and is
  not read): the distance between two facing edges, by the lengths of the
  two whole edges, at most 36 nm being short ("tip"):
  S.1 both > 36 nm: 18 nm; S.2 one <= 36 nm and the other > 36 nm: 25 nm;
  S.3 both 24-36 nm: 27 nm; S.4 both < 24 nm and S.5 one < 24 nm and the
  other 24-36 nm: 31 nm; S.6 corner to corner, where the edges do not
  face each other: 20 nm.
- M4 to M7 (Tables 3.14.1-2 and 3.16.1-2): S.1 across the tracks (M4, M5:
  24 nm; M6, M7: 32 nm), S.2 along the tracks: 40 nm, and AUX.3: the layer
  may not bend (no concave corner in the merged shapes).

Drawn shapes (datatype 0) and pin shapes (datatype 251) count as metal.
The rules of M4 to M7 that concern tips on adjacent tracks and parallel
run length (S.3 to S.5), widths, areas, vias, M1 and M8 to M9 are not
checked here.

Each marker is written to WORK/markers.txt as "RULE x0 y0 x1 y1 GAP", the
box of the two edges (or of the corner) in um and the gap in nm (0 for a
corner). The summary also counts the gaps under 18 nm, the least spacing
of M2 and M3 whatever the edges' lengths. Exit status 0: no marker;
1: markers; 2: the check could not run.
"""

import argparse
import multiprocessing
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
GDS_LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
# Tip rules of M1-M3, in nm: (rule, first edge class, second edge class, distance).
TIP_RULES = (
    ("S.1", "long", "long", 18),
    ("S.2", "long", "short", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "tiny", "tiny", 31),
    ("S.5", "mid", "tiny", 31),
)
CORNER_SPACING = 20
# M4-M7: preferred direction, spacing across the tracks, along the tracks (nm).
TRACK_RULES = {"M4": ("h", 24, 40), "M5": ("v", 24, 40), "M6": ("h", 32, 40), "M7": ("v", 32, 40)}
MARGIN_UM = 2.0

LAYOUT = None
LAYERS = {}  # the checked layers: name to the layout's layer indexes


def fail(message):
    print(f"check_metal_rules: {message}", file=sys.stderr)
    sys.exit(2)


def nm(value):
    """nm in database units."""
    units = value / (LAYOUT.dbu * 1000.0)
    if abs(units - round(units)) > 1e-6:
        fail(f"{value} nm is not a whole number of database units of {LAYOUT.dbu} um")
    return int(round(units))


def metal(layer, box):
    """The merged metal of one layer within box, flat."""
    region = db.Region()
    for index in LAYERS[layer]:
        it = db.RecursiveShapeIterator(LAYOUT, LAYOUT.top_cell(), index, box, True)
        region.insert(it)
    return region.merged()


def edge_classes(region):
    edges = region.edges()
    long_min = nm(36) + 1
    return {
        "long": edges.with_length(long_min, None, False),
        "short": edges.with_length(0, long_min, False),
        "mid": edges.with_length(nm(24), long_min, False),
        "tiny": edges.with_length(0, nm(24), False),
    }


def pairs(first, second, distance, same=False):
    if same:
        return first.space_check(distance, False, db.Metrics.Projection)
    return first.separation_check(second, distance, False, db.Metrics.Projection)


def tip_rules(layer, region):
    found = []
    classes = edge_classes(region)
    for rule, a, b, distance in TIP_RULES:
        result = pairs(classes[a], classes[b], nm(distance), same=(a == b))
        found += [(f"{layer}.{rule}", pair.bbox(), pair.distance()) for pair in result.each()]
    # Corner to corner: the Euclidean gap where the two edges do not overlap
    # in projection (those are judged above). One corner facing another
    # gives a pair for each edge at it: the pairs' boxes are merged into one
    # marker.
    result = region.space_check(nm(CORNER_SPACING), False, db.Metrics.Euclidian)
    near = [pair for pair in result.each() if projection_overlap(pair) == 0]
    corners = db.Region([pair.bbox() for pair in near])
    corners.merged_semantics = True
    for polygon in corners.merged().each():
        gap = min(pair.distance() for pair in near if polygon.bbox().contains(pair.bbox().center()))
        found.append((f"{layer}.S.6", polygon.bbox(), gap))
    return found


def projection_overlap(pair):
    e1, e2 = pair.first, pair.second
    if e1.dx() == 0 and e2.dx() == 0:
        lo = max(min(e1.p1.y, e1.p2.y), min(e2.p1.y, e2.p2.y))
        hi = min(max(e1.p1.y, e1.p2.y), max(e2.p1.y, e2.p2.y))
    elif e1.dy() == 0 and e2.dy() == 0:
        lo = max(min(e1.p1.x, e1.p2.x), min(e2.p1.x, e2.p2.x))
        hi = min(max(e1.p1.x, e1.p2.x), max(e2.p1.x, e2.p2.x))
    else:
        return 0
    return max(0, hi - lo)


def track_rules(layer, region):
    found = []
    direction, across, along = TRACK_RULES[layer]
    edges = region.edges()
    horizontal = edges.with_angle(0, False)
    vertical = edges.with_angle(90, False)
    # Edges along the preferred direction face the neighbouring tracks.
    sides, tips = (horizontal, vertical) if direction == "h" else (vertical, horizontal)
    for rule, group, distance in (("S.1", sides, across), ("S.2", tips, along)):
        result = group.space_check(nm(distance), False, db.Metrics.Projection)
        found += [(f"{layer}.{rule}", pair.bbox(), pair.distance()) for pair in result.each()]
    corners = region.corners(90.0, 90.0, 1, True, True)
    found += [(f"{layer}.AUX.3", polygon.bbox(), 0) for polygon in corners.each()]
    return found


def check_window(window):
    """Markers whose centre lies in window (x0, y0, x1, y1 in dbu)."""
    x0, y0, x1, y1 = window
    margin = int(round(MARGIN_UM / LAYOUT.dbu))
    box = db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    found = []
    for layer in LAYERS:
        region = metal(layer, box)
        found += tip_rules(layer, region) if layer in ("M2", "M3") else track_rules(layer, region)
    kept = []
    for rule, bbox, gap in found:
        cx, cy = (bbox.left + bbox.right) / 2, (bbox.bottom + bbox.top) / 2
        if x0 <= cx < x1 and y0 <= cy < y1:
            kept.append((rule, bbox.left, bbox.bottom, bbox.right, bbox.top, gap))
    return kept


def load(path, top, names):
    global LAYOUT
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    target = 0
    for number in (GDS_LAYERS[name] for name in names):
        for datatype in (0, PIN_DATATYPE):
            layer_map.map(db.LayerInfo(number, datatype), target, db.LayerInfo(number, datatype))
            target += 1
    options.layer_map = layer_map
    options.create_other_layers = False
    # The flow's GDS gives router wires their net's name as a property, and
    # shapes with different properties are not merged: read none.
    options.properties_enabled = False
    LAYOUT = db.Layout()
    LAYOUT.read(str(path), options)
    tops = [cell.name for cell in LAYOUT.top_cells()]
    if top not in tops:
        fail(f"{path}: top cell {top} not found (top cells: {' '.join(tops) or 'none'})")
    if LAYOUT.top_cell().name != top:
        fail(f"{path}: more than one top cell: {' '.join(tops)}")
    for name, number in ((name, GDS_LAYERS[name]) for name in names):
        LAYERS[name] = [index for index in LAYOUT.layer_indexes()
                        if LAYOUT.get_info(index).layer == number]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window", type=float, default=20.0, help="window edge in um")
    parser.add_argument("--layers", default=" ".join(GDS_LAYERS),
                        help="the layers the design routes on, each of which must hold shapes")
    args = parser.parse_args()
    checked = args.layers.split()
    if not checked or set(checked) - set(GDS_LAYERS):
        fail(f"--layers: {args.layers!r}: name some of {' '.join(GDS_LAYERS)}")
    if not args.gds.is_file():
        fail(f"no GDS at {args.gds}")
    load(args.gds, args.top, [name for name in GDS_LAYERS if name in checked])
    missing = [name for name, indexes in LAYERS.items()
               if all(LAYOUT.top_cell().bbox(index).empty() for index in indexes)]
    if missing:
        fail(f"{args.gds}: no shapes on {' '.join(missing)}")
    die = LAYOUT.top_cell().bbox()
    if die.empty():
        fail(f"{args.gds}: the top cell is empty")
    step = int(round(args.window / LAYOUT.dbu))
    windows = [(x, y, min(x + step, die.right + 1), min(y + step, die.top + 1))
               for x in range(die.left, die.right + 1, step) for y in range(die.bottom, die.top + 1, step)]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(check_window, windows, chunksize=1)
    markers = sorted(marker for result in results for marker in result)
    args.work.mkdir(parents=True, exist_ok=True)
    um = LAYOUT.dbu
    lines = [f"{rule} {x0 * um:.4f} {y0 * um:.4f} {x1 * um:.4f} {y1 * um:.4f} {gap * um * 1000:.2f}\n"
             for rule, x0, y0, x1, y1, gap in markers]
    (args.work / "markers.txt").write_text("".join(lines))
    counts = {}
    for rule, *_ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    rules = [f"{layer}.{rule}" for layer in ("M2", "M3") if layer in LAYERS for rule, *_ in TIP_RULES] + \
        [f"{layer}.S.6" for layer in ("M2", "M3") if layer in LAYERS] + \
        [f"{layer}.{rule}" for layer in TRACK_RULES if layer in LAYERS for rule in ("S.1", "S.2", "AUX.3")]
    print(f"check_metal_rules: {args.gds} ({args.top}), layers {' '.join(LAYERS)}, {len(windows)} windows of {args.window} um, "
          f"die {die.width() * um:.3f} x {die.height() * um:.3f} um")
    for rule in sorted(rules):
        first = next((m for m in markers if m[0] == rule), None)
        where = f", first at ({(first[1] + first[3]) * um / 2:.3f}, {(first[2] + first[4]) * um / 2:.3f})" if first else ""
        under = sum(1 for m in markers if m[0] == rule and 0 < m[5] * um * 1000 < 18)
        print(f"  {rule:10s} {counts.get(rule, 0):6d} ({under} under 18 nm){where}")
    unknown = set(counts) - set(rules)
    if unknown:
        fail(f"markers of unknown rules: {' '.join(sorted(unknown))}")
    print(f"check_metal_rules: {'FAIL' if markers else 'PASS'}, {len(markers)} markers in "
          f"{sum(1 for rule in rules if counts.get(rule))} rules; list in {args.work / 'markers.txt'}")
    sys.exit(1 if markers else 0)


if __name__ == "__main__":
    main()
