import argparse
import struct
import sys
import zlib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from congestion_summary import read_congestion  # noqa: E402
from route_drc_summary import read_route_drc  # noqa: E402
from tile_outline import overlap_rects, placed_rect  # noqa: E402

PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")

WHITE = (255, 255, 255)
OUTLINE = (40, 40, 40)
TILE = (190, 214, 238)
SRAM = (240, 170, 90)
CELL = (120, 120, 120)
FIXED_CELL = (180, 30, 30)
PIN = (20, 150, 60)
OVERFLOW = (220, 20, 20)
OVERFLOW_NO_CAPACITY = (200, 0, 200)
VIOLATION = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            row = self.pixels[self.height - 1 - y]
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                row[x] = colour

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0, colour)
        self.fill(x0, y1, x1, y1, colour)
        self.fill(x0, y0, x0, y1, colour)
        self.fill(x1, y0, x1, y1, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="A small picture of the placed top: tiles, SRAMs, fences, cells and pins.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--congestion", help="a global-route congestion report: its overflowed cells are drawn "
                        "red, or magenta where the layer has no capacity")
    parser.add_argument("--drc", help="a detailed-route DRC report: each violation is drawn as a black mark of 3 x 3 pixels")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"top picture: cannot read {args.odb}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (args.width - 1) / die.dx()
    canvas = Canvas(args.width, int(die.dy() * scale) + 1)

    def px(x, y):
        return int((x - die.xMin()) * scale), int((y - die.yMin()) * scale)

    def fill_box(x0, y0, x1, y1, colour):
        a, b = px(x0, y0)
        c, d = px(x1, y1)
        canvas.fill(a, b, c, d, colour)

    # MACROS
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        overlap = overlap_rects(master)
        if overlap:
            for rect in overlap:
                fill_box(*placed_rect(inst, rect), TILE)
        else:
            box = inst.getBBox()
            fill_box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SRAM)

    # CELLS
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or not inst.getPlacementStatus() in PLACED:
            continue
        box = inst.getBBox()
        colour = FIXED_CELL if inst.getPlacementStatus() == "FIRM" else CELL
        x, y = px((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        canvas.fill(x, y, x, y, colour)

    # FENCES
    for region in block.getRegions():
        for box in region.getBoundaries():
            a, b = px(box.xMin(), box.yMin())
            c, d = px(box.xMax(), box.yMax())
            canvas.frame(a, b, c, d, OUTLINE)

    # PINS
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            x, y = px((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            canvas.fill(x - 1, y - 1, x + 1, y + 1, PIN)

    # CONGESTION
    if args.congestion:
        cells = read_congestion(args.congestion, "top picture")
        dbu = block.getDbUnitsPerMicron()
        for cell in cells:
            x0, y0, x1, y1 = (v * dbu for v in cell.box)
            fill_box(x0, y0, x1, y1, OVERFLOW_NO_CAPACITY if cell.capacity == 0 else OVERFLOW)
        print(f"top picture: {len(cells)} overflowed cells from {args.congestion}")

    # ROUTING VIOLATIONS
    if args.drc:
        violations = read_route_drc(args.drc, "top picture")
        dbu = block.getDbUnitsPerMicron()
        for violation in violations:
            x, y = px((violation.box[0] + violation.box[2]) / 2 * dbu, (violation.box[1] + violation.box[3]) / 2 * dbu)
            canvas.fill(x - 1, y - 1, x + 1, y + 1, VIOLATION)
        print(f"top picture: {len(violations)} routing violations from {args.drc}")

    canvas.frame(0, 0, canvas.width - 1, canvas.height - 1, OUTLINE)
    canvas.write_png(args.png)
    print(f"top picture: {args.png}, {canvas.width} x {canvas.height} px")


if __name__ == "__main__":
    main()
