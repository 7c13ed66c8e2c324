import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_top_floorplan import notch_of  # noqa: E402

CUT_LAYERS = ("M2", "M4", "M6")


def horizontal_spans(net, spine_bottom, spine_top):
    """The x spans of a net's wires on each cut layer inside the spine."""
    spans = {layer: [] for layer in CUT_LAYERS}
    wire = net.getWire()
    if wire is None:
        return spans
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or shape.layer.getName() not in spans:
                continue
            if box.yMax() <= spine_bottom or box.yMin() >= spine_top:
                continue
            spans[shape.layer.getName()].append((box.xMin(), box.xMax()))
    return spans


def tracks_between(block, layer, bottom, top):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"check_spine_cuts: no track grid on {layer.getName()}")
    return sum(1 for y in grid.getGridY() if bottom < y < top)


def main():
    parser = argparse.ArgumentParser(description="Routed nets across the spine at each pocket's east edge.")
    parser.add_argument("--odb", required=True, help="the routed top")
    parser.add_argument("--adjustments", required=True,
                        help="share of tracks the global router holds back on each cut layer, as "
                             "'M2 0.15 M4 0.0 M6 0.0'; the budget is the rest")
    args = parser.parse_args()
    words = args.adjustments.split()
    if len(words) % 2:
        sys.exit(f"check_spine_cuts: cannot read the adjustments '{args.adjustments}'")
    try:
        adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    except ValueError:
        sys.exit(f"check_spine_cuts: cannot read the adjustments '{args.adjustments}'")
    if sorted(adjustments) != sorted(CUT_LAYERS) or not all(0 <= a < 1 for a in adjustments.values()):
        sys.exit(f"check_spine_cuts: the adjustments must give each of {', '.join(CUT_LAYERS)} a share "
                 f"from 0 to 1, not '{args.adjustments}'")

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"check_spine_cuts: cannot read {args.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "adt_tile":
            tiles[int(inst.getName().rsplit("_", 1)[1])] = inst
    if sorted(tiles) != list(range(8)):
        sys.exit(f"check_spine_cuts: expected tiles 0 to 7, found {sorted(tiles)}")
    spine_bottom = tiles[4].getBBox().yMax()
    spine_top = tiles[0].getBBox().yMin()

    # SPANS
    routed = 0
    spans = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            routed += 1
        spans[net.getName()] = horizontal_spans(net, spine_bottom, spine_top)
    if routed == 0:
        sys.exit("check_spine_cuts: the database has no routed signal net")

    # CUTS
    faults = 0
    print(f"{'cut':6s} {'x_um':>9s} " + " ".join(f"{layer:>5s}" for layer in CUT_LAYERS)
          + f" {'total':>6s} {'tracks':>7s} {'budget':>7s} {'use':>6s}")
    for column in range(4):
        cut = notch_of(tiles[column])[2]
        counts = []
        tracks = 0
        budget = 0
        for name in CUT_LAYERS:
            layer = tech.findLayer(name)
            counts.append(sum(1 for net_spans in spans.values()
                              if any(x0 < cut < x1 for x0, x1 in net_spans[name])))
            layer_tracks = tracks_between(block, layer, spine_bottom, spine_top)
            tracks += layer_tracks
            budget += int(layer_tracks * (1 - adjustments[name]))
        total = sum(counts)
        print(f"P{column:<5d} {cut / dbu:9.3f} " + " ".join(f"{count:5d}" for count in counts)
              + f" {total:6d} {tracks:7d} {budget:7d} {100.0 * total / tracks:5.1f}%")
        if total > budget:
            print(f"check_spine_cuts: FAIL cut P{column}: {total} nets against a budget of {budget} tracks")
            faults += 1
    print(f"check_spine_cuts: {routed} routed signal nets read")
    if faults:
        sys.exit(1)
    print("check_spine_cuts: every cut within its budget")


if __name__ == "__main__":
    main()
