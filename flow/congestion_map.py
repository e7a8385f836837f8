"""Usage: openroad -python -exit flow/congestion_map.py DB SEGMENTS OUT_PREFIX [SQUARE_UM]

Routing demand of a global route in squares (10 um unless given): for each
direction, the length of the segments on the layers of that direction over
the length of the tracks that the global router may use there. A track
counts only outside the macros' obstructions of its layer, and each layer
keeps the share that the flow's layer adjustments leave it. Writes
OUT_PREFIX.txt (totals per layer, squares at 90% and over, every square as
x y horizontal vertical) and OUT_PREFIX.png (one block a square, the worse
direction, white for empty to black at 100% and red over it, macros in blue).
"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from util_map import overlap, write_png  # noqa: E402

ADJUSTMENT = {"M2": 0.6, "M3": 0.45, "M4": 0.3, "M5": 0.15, "M6": 0.15, "M7": 0.15}
SEGMENT = re.compile(r"^(-?\d+) (-?\d+) (M\d) (-?\d+) (-?\d+) (M\d)$")


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


def read_segments(path, dbu):
    """Lengths (um) of the planar segments, as (layer, x0, y0, x1, y1)."""
    segments = []
    depth = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line == "(":
                depth += 1
            elif line == ")":
                depth -= 1
            elif depth == 0 and line:
                continue
            elif depth == 1:
                match = SEGMENT.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line '{line}'")
                x0, y0, layer0, x1, y1, layer1 = match.groups()
                if layer0 == layer1 and (x0 != x1 or y0 != y1):
                    segments.append((layer0, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
            if depth not in (0, 1):
                fail(f"{path}:{number}: unbalanced brackets")
    if depth != 0:
        fail(f"{path}: file cut short")
    if not segments:
        fail(f"{path}: no segments")
    return segments


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, segments_path, prefix = sys.argv[1:4]
    square = float(sys.argv[4]) if len(sys.argv) == 5 else 10.0
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x1, y1 = die.xMax() / dbu, die.yMax() / dbu
    nx = int(x1 // square) + (1 if x1 % square > 1e-6 else 0)
    ny = int(y1 // square) + (1 if y1 % square > 1e-6 else 0)

    # obstructions of each macro layer, in die coordinates
    blocked = {name: [] for name in ADJUSTMENT}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getName() not in blocked:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() / dbu for corner in corners)
            ys = sorted(corner.y() / dbu for corner in corners)
            blocked[layer.getName()].append((xs[0], ys[0], xs[1], ys[1]))

    # track length per square and direction
    capacity = {"H": [[0.0] * nx for _ in range(ny)], "V": [[0.0] * nx for _ in range(ny)]}
    direction = {}
    for name, adjustment in ADJUSTMENT.items():
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if layer is None or grid is None:
            fail(f"no track grid on {name}")
        kind = "H" if layer.getDirection() == "HORIZONTAL" else "V"
        direction[name] = kind
        tracks = [value / dbu for value in (grid.getGridY() if kind == "H" else grid.getGridX())]
        for position in tracks:
            # free spans of this track
            spans = [(0.0, x1 if kind == "H" else y1)]
            for bx0, by0, bx1, by1 in blocked[name]:
                low, high, a, b = (by0, by1, bx0, bx1) if kind == "H" else (bx0, bx1, by0, by1)
                if low <= position <= high:
                    spans = [piece for s0, s1 in spans for piece in ((s0, min(s1, a)), (max(s0, b), s1)) if piece[1] > piece[0]]
            row = int(position // square)
            if not 0 <= row < (ny if kind == "H" else nx):
                continue
            for s0, s1 in spans:
                for cell in range(int(s0 // square), min(int(s1 // square) + 1, nx if kind == "H" else ny)):
                    length = overlap(s0, s1, cell * square, (cell + 1) * square) * (1 - adjustment)
                    if kind == "H":
                        capacity["H"][row][cell] += length
                    else:
                        capacity["V"][cell][row] += length

    # demand
    usage = {"H": [[0.0] * nx for _ in range(ny)], "V": [[0.0] * nx for _ in range(ny)]}
    totals = {name: 0.0 for name in ADJUSTMENT}
    for layer, sx0, sy0, sx1, sy1 in read_segments(segments_path, dbu):
        if layer not in direction:
            fail(f"segment on {layer}, outside the routing layers")
        kind = direction[layer]
        totals[layer] += abs(sx1 - sx0) + abs(sy1 - sy0)
        if kind == "H":
            j = min(int(sy0 // square), ny - 1)
            lo, hi = sorted((sx0, sx1))
            for i in range(int(lo // square), min(int(hi // square) + 1, nx)):
                usage["H"][j][i] += overlap(lo, hi, i * square, (i + 1) * square)
        else:
            i = min(int(sx0 // square), nx - 1)
            lo, hi = sorted((sy0, sy1))
            for j in range(int(lo // square), min(int(hi // square) + 1, ny)):
                usage["V"][j][i] += overlap(lo, hi, j * square, (j + 1) * square)

    ratio = {kind: [[usage[kind][j][i] / capacity[kind][j][i] if capacity[kind][j][i] > 0 else None
                     for i in range(nx)] for j in range(ny)] for kind in "HV"}
    lines = [f"congestion_map: {path}: squares of {square:g} um, demand over the adjusted track length"]
    lines.append("layer lengths (um): " + ", ".join(f"{name} {totals[name]:.0f}" for name in ADJUSTMENT)
                 + f", all {sum(totals.values()):.0f}")
    for kind, label in (("H", "horizontal"), ("V", "vertical")):
        used = sum(usage[kind][j][i] for j in range(ny) for i in range(nx))
        room = sum(capacity[kind][j][i] for j in range(ny) for i in range(nx))
        hot = sum(1 for j in range(ny) for i in range(nx) if ratio[kind][j][i] is not None and ratio[kind][j][i] >= 0.9)
        lines.append(f"{label}: {100 * used / room:.1f}% of the adjusted tracks overall, {hot} squares at 90% or more")
    worst = sorted(((max(value for value in (ratio["H"][j][i], ratio["V"][j][i]) if value is not None), i, j)
                    for j in range(ny) for i in range(nx)
                    if ratio["H"][j][i] is not None or ratio["V"][j][i] is not None), reverse=True)
    for value, i, j in worst[:15]:
        lines.append(f"worst x {i * square:.0f}-{(i + 1) * square:.0f} y {j * square:.0f}-{(j + 1) * square:.0f} "
                     f"H {100 * (ratio['H'][j][i] or 0):.0f}% V {100 * (ratio['V'][j][i] or 0):.0f}%")
    for j in range(ny):
        for i in range(nx):
            h, v = ratio["H"][j][i], ratio["V"][j][i]
            lines.append(f"square {i * square:.1f} {j * square:.1f} "
                         f"{'-' if h is None else f'{100 * h:.1f}'} {'-' if v is None else f'{100 * v:.1f}'}")
    with open(prefix + ".txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:22]))

    scale = 10
    width, height = nx * scale, ny * scale
    pixels = bytearray(width * height * 3)
    for y in range(height):
        j = ny - 1 - y // scale
        for x in range(width):
            i = x // scale
            values = [value for value in (ratio["H"][j][i], ratio["V"][j][i]) if value is not None]
            cx, cy = (i + 0.5) * square, (j + 0.5) * square
            if any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros) and max(values, default=0) < 0.5:
                colour = (90, 120, 200)
            elif not values:
                colour = (90, 120, 200)
            elif max(values) > 1.0:
                colour = (220, 40, 40)
            else:
                level = int(255 * (1 - max(values)))
                colour = (level, level, level)
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
    write_png(prefix + ".png", pixels, width, height)


main()
