import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

TILE_MASTER = "adt_tile"
TILE_COPIES = 8

# Taps, fill and decap (the kit's fill list holds both) and endcaps carry no
# logic, and the kit builds its fill and decap in every flavour, so they
# would count towards the share without switching.
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def flavour(master):
    return master.rsplit("_", 1)[-1]


def count_cells(path):
    """The block's name, its standard cells by flavour, its physical-only cells by master type and its macros."""
    if not Path(path).is_file():
        sys.exit(f"check_slvt: missing {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_slvt: cannot read {path}")
    block = db.getChip().getBlock()
    cells = Counter()
    physical = Counter()
    macros = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[name] += 1
        elif master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            physical[master.getType()] += 1
        else:
            cells[flavour(name)] += 1
    return block.getName(), cells, physical, macros


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else None


def line(label, cells, limit):
    total = sum(cells.values())
    percent = share(cells)
    if percent is None:
        print(f"check_slvt: {label}: no standard cells")
        return False
    flavours = ", ".join(f"{key} {cells[key]}" for key in sorted(cells))
    verdict = "over" if percent > limit else "within"
    print(f"check_slvt: {label}: {cells['SL']} SLVT of {total} standard cells, {percent:.1f}% ({flavours}), {verdict} {limit:g}%")
    return percent <= limit


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells (masters ending in _SL) per level.")
    parser.add_argument("--tile", required=True, help="the tile's database")
    parser.add_argument("--top", help="the top's database")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    # TILE
    name, tile_cells, physical, _ = count_cells(args.tile)
    if name != TILE_MASTER:
        sys.exit(f"check_slvt: {args.tile} holds {name}, not {TILE_MASTER}")
    print(f"check_slvt: {name} leaves out physical-only cells: {dict(sorted(physical.items()))}")
    passed = line(name, tile_cells, args.limit)

    # TOP AND WHOLE DESIGN
    if args.top:
        name, top_cells, physical, macros = count_cells(args.top)
        print(f"check_slvt: {name} leaves out physical-only cells: {dict(sorted(physical.items()))}, "
              f"and macros: {dict(sorted(macros.items()))}")
        if macros[TILE_MASTER] != TILE_COPIES:
            print(f"check_slvt: {name} holds {macros[TILE_MASTER]} tiles, {TILE_COPIES} expected")
            passed = False
        passed = line(f"{name} own cells", top_cells, args.limit) and passed
        whole = Counter(top_cells)
        for key, count in tile_cells.items():
            whole[key] += macros[TILE_MASTER] * count
        passed = line(f"{name} with {macros[TILE_MASTER]} tiles", whole, args.limit) and passed

    print("check_slvt: PASS" if passed else "check_slvt: FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
