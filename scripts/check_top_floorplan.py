import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tile_outline import overlap_rects, placed_rect  # noqa: E402

REPEATER = re.compile(r"^(wire|load_slew)[0-9]+$")
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")

CHANNEL_LIMIT_UM = 10.0
POCKET_MIN_UM = 89.9
STAGE_B_REACH_UM = 10.0
SRAM_POCKETS = {"fakeram_256x128": 1, "fakeram7_128x64": 2, "fakeram7_256x32": 3}
PORT_EDGES = {"ev_": "west", "res_": "east"}


class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, text):
        print(f"check_top_floorplan: {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            self.faults += 1


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def notch_of(tile):
    """The notch of a placed tile: its bounding box less the two rectangles of its L."""
    master = tile.getMaster()
    rects = [placed_rect(tile, rect) for rect in overlap_rects(master)]
    bbox = box_of(tile.getBBox())
    # The notch lies beside the short rectangle and above or below the full-width one.
    full = max(rects, key=lambda r: r[2] - r[0])
    short = min(rects, key=lambda r: r[2] - r[0])
    x0, x1 = (bbox[0], short[0]) if short[0] > bbox[0] else (short[2], bbox[2])
    y0, y1 = (full[3], bbox[3]) if full[1] < short[1] else (bbox[1], full[1])
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description="The top's floorplan against the plan.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--fences", required=True, help="the flow's TOP_FENCES")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"check_top_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    check = Check()

    # TILES
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "adt_tile":
            tiles[int(inst.getName().rsplit("_", 1)[1])] = inst
    check.expect(sorted(tiles) == list(range(8)), f"tiles {sorted(tiles)}")
    if sorted(tiles) != list(range(8)):
        sys.exit(1)
    for t, tile in tiles.items():
        orient = tile.getOrient()
        check.expect(orient == ("R0" if t < 4 else "MX"), f"u_tile_{t} is {orient}")

    # CHANNELS AND SPINE
    for column in range(3):
        for row in (0, 4):
            west = tiles[row + column].getBBox()
            east = tiles[row + column + 1].getBBox()
            gap = um(east.xMin() - west.xMax())
            check.expect(0 < gap <= CHANNEL_LIMIT_UM, f"channel east of u_tile_{row + column}: {gap:.3f} um")
    for column in range(4):
        gap = um(tiles[column].getBBox().yMin() - tiles[column + 4].getBBox().yMax())
        check.expect(0 < gap <= CHANNEL_LIMIT_UM, f"spine in column {column}: {gap:.3f} um")

    # POCKETS
    pockets = []
    for column in range(4):
        upper = notch_of(tiles[column])
        lower = notch_of(tiles[column + 4])
        pocket = (max(upper[0], lower[0]), lower[1], min(upper[2], lower[2]), upper[3])
        pockets.append(pocket)
        height = um(pocket[3] - pocket[1])
        check.expect(height >= POCKET_MIN_UM and pocket[0] < pocket[2], f"P{column}: {um(pocket[2] - pocket[0]):.3f} x {height:.3f} um")

    # SRAMS
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name not in SRAM_POCKETS:
            continue
        pocket = pockets[SRAM_POCKETS[name]]
        box = box_of(inst.getBBox())
        inside = box[0] >= pocket[0] and box[2] <= pocket[2] and box[1] >= pocket[1] and box[3] <= pocket[3]
        check.expect(inst.getOrient() in ("R0", "MY"), f"{name} is {inst.getOrient()}")
        check.expect(inside, f"{name} inside P{SRAM_POCKETS[name]}")

    # PINS
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for prefix, edge in PORT_EDGES.items() if name.startswith(prefix)), "south")
        pins = bterm.getBPins()
        if not pins:
            check.expect(False, f"{name} has no pin")
            continue
        box = pins[0].getBBox()
        edge = {
            box.xMin() == die.xMin(): "west",
            box.xMax() == die.xMax(): "east",
            box.yMin() == die.yMin(): "south",
            box.yMax() == die.yMax(): "north",
        }.get(True, "inside")
        if edge != expected:
            check.expect(False, f"{name} on the {edge} edge, {expected} expected")
    check.expect(True, "pins checked against their edges")

    # ROWS AND CELLS IN EVERY POCKET
    for column, pocket in enumerate(pockets):
        rows = sum(1 for row in block.getRows() if overlaps(box_of(row.getBBox()), pocket))
        cells = sum(
            1
            for inst in block.getInsts()
            if not inst.getMaster().isBlock()
            and inst.getMaster().getType() == "CORE"
            and inst.getPlacementStatus() in PLACED
            and overlaps(box_of(inst.getBBox()), pocket)
        )
        check.expect(rows > 0 and cells > 0, f"P{column}: {rows} row segments, {cells} cells")

    # FENCES
    # Every pocket has its region, and every cell of a fenced module stands
    # inside the region of the first fence that names it or a module above it.
    # The flow's wire and slew buffers (wireN, load_slewN), which repair adds
    # after global placement along long nets, stay where repair put them, so
    # they are counted apart.
    regions = {region.getName(): [box_of(box) for box in region.getBoundaries()] for region in block.getRegions()}
    for column in range(4):
        check.expect(f"P{column}" in regions, f"P{column} has a fence")
    fences = [entry.split(":") for entry in args.fences.split()]
    counts = {name: [0, 0] for name, _ in fences}
    repeaters = 0
    for inst in block.getInsts():
        module = inst.getModule()
        names = []
        while module is not None:
            names.append(module.getName().split("$")[0])
            parent = module.getModInst()
            module = parent.getParent() if parent is not None else None
        fence = next((name for name, modules in fences if set(modules.split(",")) & set(names)), None)
        if fence is None:
            continue
        if REPEATER.match(inst.getName().split("/")[-1]):
            repeaters += 1
            continue
        box = box_of(inst.getBBox())
        inside = any(b[0] <= box[0] and box[2] <= b[2] and b[1] <= box[1] and box[3] <= b[3] for b in regions.get(fence, []))
        counts[fence][0 if inside else 1] += 1
    for name, (inside, outside) in counts.items():
        check.expect(inside > 0 and outside == 0, f"fence {name}: {inside} cells inside, {outside} outside")
    print(f"check_top_floorplan: {repeaters} repeaters of fenced modules not held to their fence")

    # STAGE B UNDER THE TILE PINS
    spine = (0, tiles[4].getBBox().yMax(), die.xMax(), tiles[0].getBBox().yMin())
    far = 0
    count = 0
    for t in range(4):
        for iterm in tiles[t].getITerms():
            if not iterm.isInputSignal() or iterm.isClocked() or iterm.getNet() is None:
                continue
            driver = iterm.getNet().getFirstOutput()
            cell = driver.getInst() if driver is not None else None
            if cell is not None and not cell.getMaster().isSequential():
                # The flops have only QN, so a register drives a pin through an inverter.
                inputs = [term for term in cell.getITerms() if term.isInputSignal() and term.getNet() is not None]
                behind = inputs[0].getNet().getFirstOutput() if len(inputs) == 1 else None
                cell = behind.getInst() if behind is not None and behind.getInst().getMaster().isSequential() else None
            if cell is None:
                continue
            register = box_of(cell.getBBox())
            found, pin_x, pin_y = iterm.getAvgXY()
            count += 1
            in_spine = register[1] >= spine[1] and register[3] <= spine[3]
            reach = abs((register[0] + register[2]) / 2 - pin_x)
            if not in_spine or um(reach) > STAGE_B_REACH_UM:
                far += 1
    check.expect(count > 0 and far == 0, f"{count} tile inputs driven by a register, {far} of those not in the spine within {STAGE_B_REACH_UM} um")

    print(f"check_top_floorplan: {'PASS' if check.faults == 0 else 'FAIL'} ({check.faults} faults)")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
