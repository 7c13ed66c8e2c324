"""The metal rule check (scripts/check_metal_rules.py) on drawn cases.

Two layouts are drawn here, in database units of 0.25 nm as the flow
streams: one with every case at its rule's limit, which must pass, and one
with each case 1 nm inside it (and one L bend on each of M4 to M7), which
must fail with exactly one marker for each rule, and one more for M2.S.1
from a pin shape (datatype 251). The check runs on windows of 0.5 um,
so that most cases cross a window's edge and each marker is counted once.
Both hold a wire of two overlapping pieces, one with a net name property as
the flow streams router wires, which is legal only when the two merge. A
missing GDS and a layout without M7 must stop the check (exit 2).
"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_metal_rules.py"
DBU = 0.00025  # um
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def q(value_nm):
    return int(round(value_nm / (DBU * 1000)))


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("CASES")
        # A child cell, so that the check reads through the hierarchy.
        self.child = self.layout.create_cell("WIRES")
        self.top.insert(db.CellInstArray(self.child.cell_index(), db.Trans(db.Vector(0, 0))))

    def box(self, layer, x0, y0, x1, y1, ox, oy, datatype=0):
        index = self.layout.layer(LAYERS[layer], datatype)
        cell = self.child if datatype == 0 else self.top
        cell.shapes(index).insert(db.Box(q(ox + x0), q(oy + y0), q(ox + x1), q(oy + y1)))

    def net_piece(self, layer, x0, y0, x1, y1, ox, oy, net):
        """A shape with a net name property, as the flow streams router wires."""
        index = self.layout.layer(LAYERS[layer], 0)
        props = self.layout.properties_id({1: net})
        self.top.shapes(index).insert(db.Box(q(ox + x0), q(oy + y0), q(ox + x1), q(oy + y1)), props)

    def write(self, path):
        self.layout.write(str(path))


def tip_cases(d, layer, oy, bad):
    """M2, M3: one case per rule in a row, 4 um apart, nm."""
    e = 1 if bad else 0
    ox = 0
    # S.1 side to side, 18 nm
    d.box(layer, 0, 0, 1000, 18, ox, oy)
    d.box(layer, 0, 36 - e, 1000, 54 - e, ox, oy)
    ox += 4000
    # S.2 a wire's end 25 nm from another's side
    d.box(layer, 0, 0, 1000, 18, ox, oy)
    d.box(layer, 500, 43 - e, 518, 1000, ox, oy)
    ox += 4000
    # S.4 two ends of 18 nm, 31 nm
    d.box(layer, 0, 0, 1000, 18, ox, oy)
    d.box(layer, 1031 - e, 0, 2031, 18, ox, oy)
    ox += 4000
    # S.3 two ends of 30 nm, 27 nm
    d.box(layer, 0, 0, 1000, 30, ox, oy)
    d.box(layer, 1027 - e, 0, 2027, 30, ox, oy)
    ox += 4000
    # S.5 ends of 30 and 18 nm, 31 nm
    d.box(layer, 0, 0, 1000, 30, ox, oy)
    d.box(layer, 1031 - e, 6, 2031, 24, ox, oy)
    ox += 4000
    # S.6 corner to corner, 20 nm (12 and 16 nm apart; bad: 12 and 15 nm)
    d.box(layer, 0, 0, 1000, 18, ox, oy)
    d.box(layer, 1012, 34 - e, 2012, 52 - e, ox, oy)


def track_cases(d, layer, oy, bad):
    """M4 to M7: across, along and one bend."""
    e = 1 if bad else 0
    width = 24 if layer in ("M4", "M5") else 32
    across = width
    horizontal = layer in ("M4", "M6")

    def wire(a0, b0, a1, b1, ox):
        # a runs along the preferred direction, b across it
        if horizontal:
            d.box(layer, a0, b0, a1, b1, ox, oy)
        else:
            d.box(layer, b0, a0, b1, a1, ox, oy)

    ox = 0
    wire(0, 0, 1000, width, ox)
    wire(0, width + across - e, 1000, 2 * width + across - e, ox)
    ox += 4000
    wire(0, 0, 1000, width, ox)
    wire(1040 - e, 0, 2040, width, ox)
    ox += 4000
    if bad:
        # an L: a stub across the preferred direction at one end
        wire(0, 0, 1000, width, ox)
        wire(1000 - width, 0, 1000, 200, ox)
    else:
        wire(0, 0, 1000, width, ox)


def draw(path, bad):
    d = Drawing()
    for row, layer in enumerate(("M2", "M3")):
        tip_cases(d, layer, row * 4000, bad)
    for row, layer in enumerate(("M4", "M5", "M6", "M7")):
        track_cases(d, layer, 8000 + row * 4000, bad)
    # A wire of two overlapping pieces, one with a net property, 18 nm from a
    # long wire: 37 nm long as a whole (side to side, legal), but each piece
    # alone is under 36 nm and would break S.2.
    d.box("M3", 0, 0, 1000, 18, 34000, 0)
    d.box("M3", 0, 36, 23, 54, 34000, 0)
    d.net_piece("M3", 9, 36, 37, 54, 34000, 0, "net_a")
    if bad:
        # A pin shape 17 nm from a drawn wire's side.
        d.box("M2", 0, 0, 1000, 18, 30000, 0)
        d.box("M2", 0, 35, 1000, 53, 30000, 0, datatype=251)
    d.write(path)


def run(work, gds, top="CASES"):
    result = subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--top", top, "--work", str(work),
                             "--jobs", "2", "--window", "0.5"], capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result.returncode


def counts(work):
    found = {}
    for line in (work / "markers.txt").read_text().splitlines():
        rule = line.split()[0]
        found[rule] = found.get(rule, 0) + 1
    return found


def main():
    work = Path(sys.argv[1]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    draw(work / "clean.gds", bad=False)
    status = run(work / "clean", work / "clean.gds")
    if status != 0:
        problems.append(f"clean cases: exit {status}, expected 0; markers: {counts(work / 'clean') if status == 1 else '-'}")

    draw(work / "bad.gds", bad=True)
    status = run(work / "bad", work / "bad.gds")
    expected = {f"{layer}.{rule}": 1 for layer in ("M2", "M3") for rule in ("S.1", "S.2", "S.3", "S.4", "S.5", "S.6")}
    expected.update({f"{layer}.{rule}": 1 for layer in ("M4", "M5", "M6", "M7") for rule in ("S.1", "S.2", "AUX.3")})
    expected["M2.S.1"] += 1
    if status != 1:
        problems.append(f"bad cases: exit {status}, expected 1")
    else:
        found = counts(work / "bad")
        for rule in sorted(set(expected) | set(found)):
            if found.get(rule, 0) != expected.get(rule, 0):
                problems.append(f"bad cases: {rule}: {found.get(rule, 0)} markers, expected {expected.get(rule, 0)}")

    status = run(work / "missing", work / "no_such.gds")
    if status != 2:
        problems.append(f"missing GDS: exit {status}, expected 2")

    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("CASES")
    for layer in ("M2", "M3", "M4", "M5", "M6"):
        cell.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(0, 0, 400, 72))
    layout.write(str(work / "no_m7.gds"))
    status = run(work / "no_m7", work / "no_m7.gds")
    if status != 2:
        problems.append(f"layout without M7: exit {status}, expected 2")

    for problem in problems:
        print(f"test_metal_rules: {problem}")
    print(f"test_metal_rules: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
