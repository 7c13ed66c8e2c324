import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = cell.begin_shapes_rec(layer)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + count
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Puts the tile's own GDS into the top's, in place of the empty tile cell that the merge left.")
    parser.add_argument("--gds", required=True, help="the top's merged GDS, with adt_tile empty")
    parser.add_argument("--tile", required=True, help="the tile's final GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="adt_tile")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.gds)
    tile = db.Layout()
    tile.read(args.tile)

    source = tile.cell(args.cell)
    if source is None:
        sys.exit(f"top_gds_tile: {args.tile} has no cell {args.cell}")
    empty = top.cell(args.cell)
    if empty is None:
        sys.exit(f"top_gds_tile: {args.gds} has no cell {args.cell}")
    if not empty.is_empty():
        sys.exit(f"top_gds_tile: {args.cell} in {args.gds} is not empty")

    # TILE
    # The tile's vias and cells are copied as new cells. The flow's merge
    # reads a block's GDS into the top's layout by cell name, so the tile's
    # generated vias were added to the top's vias of the same name, and both
    # changed.
    drawn = top.create_cell(args.cell + "_drawn")
    drawn.copy_tree(source)
    placed = 0
    for parent in list(empty.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = drawn.cell_index()
        placed += 1
    top.delete_cell(empty.cell_index())
    drawn.name = args.cell

    # CHECK
    wanted = shape_counts(tile, source)
    found = shape_counts(top, drawn)
    if wanted != found:
        differ = sorted(set(wanted) | set(found))
        sys.exit("top_gds_tile: the copied tile differs from its GDS on layers "
                 + ", ".join(f"{layer}/{datatype}" for layer, datatype in differ
                             if wanted.get((layer, datatype)) != found.get((layer, datatype))))
    if placed == 0:
        sys.exit(f"top_gds_tile: no instance of {args.cell} in {args.gds}")

    top.write(args.out)
    print(f"top_gds_tile: {placed} instances of {args.cell} drawn from {args.tile}, "
          f"{sum(found.values())} shapes each, as in its GDS")


if __name__ == "__main__":
    main()
