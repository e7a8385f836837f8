"""Usage: openroad -python -exit flow/util_map.py DB OUT_PREFIX [SQUARE_UM]

Local cell utilization of a placed or routed database: the standard-cell
area in each square (20 um unless given) over the square's area outside the
macros. Filler and decap cells are left out; taps, buffers and delay cells
count. Writes OUT_PREFIX.txt (the mean, the squares at 65% and over, and
every square as x y utilization) and OUT_PREFIX.png (one pixel block a
square, white for empty to black for 100%, macros in blue).

A database without rows or cells stops the script with an error.
"""

import struct
import sys
import zlib

import odb

SKIP = ("FILLER", "DECAP")


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    path, prefix = sys.argv[1], sys.argv[2]
    square = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    x1, y1 = core.xMax() / dbu, core.yMax() / dbu
    nx = int((x1 - x0) // square) + (1 if (x1 - x0) % square > 1e-6 else 0)
    ny = int((y1 - y0) // square) + (1 if (y1 - y0) % square > 1e-6 else 0)
    cells = [[0.0] * nx for _ in range(ny)]
    blocked = [[0.0] * nx for _ in range(ny)]
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        bx0, by0 = box.xMin() / dbu, box.yMin() / dbu
        bx1, by1 = box.xMax() / dbu, box.yMax() / dbu
        if master.isBlock():
            grid = blocked
        elif master.getName().startswith(SKIP):
            continue
        else:
            grid = cells
            count += 1
        for j in range(max(0, int((by0 - y0) // square)), min(ny, int((by1 - y0) // square) + 1)):
            for i in range(max(0, int((bx0 - x0) // square)), min(nx, int((bx1 - x0) // square) + 1)):
                sx0, sy0 = x0 + i * square, y0 + j * square
                grid[j][i] += overlap(bx0, bx1, sx0, min(sx0 + square, x1)) * overlap(by0, by1, sy0, min(sy0 + square, y1))
    if count == 0:
        sys.exit(f"util_map: {path}: no standard cells")
    lines = []
    total_cells = total_free = 0.0
    util = [[None] * nx for _ in range(ny)]
    for j in range(ny):
        for i in range(nx):
            sx0, sy0 = x0 + i * square, y0 + j * square
            area = (min(sx0 + square, x1) - sx0) * (min(sy0 + square, y1) - sy0)
            free = area - blocked[j][i]
            total_cells += cells[j][i]
            total_free += max(free, 0.0)
            if free > 0.25 * area:
                util[j][i] = cells[j][i] / free
    mean = total_cells / total_free
    hot = sorted(((util[j][i], i, j) for j in range(ny) for i in range(nx) if util[j][i] is not None and util[j][i] >= 0.65),
                 reverse=True)
    lines.append(f"util_map: {path}: {count} standard cells, {total_cells:.0f} um2 over {total_free:.0f} um2 "
                 f"outside the macros, mean {100 * mean:.1f}%, squares of {square:g} um")
    lines.append(f"util_map: {len(hot)} squares at 65% or more")
    for u, i, j in hot:
        lines.append(f"hot x {x0 + i * square:.0f}-{x0 + (i + 1) * square:.0f} y {y0 + j * square:.0f}-{y0 + (j + 1) * square:.0f} "
                     f"{100 * u:.1f}%")
    for j in range(ny):
        for i in range(nx):
            if util[j][i] is not None:
                lines.append(f"square {x0 + i * square:.1f} {y0 + j * square:.1f} {100 * util[j][i]:.1f}")
    with open(prefix + ".txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))

    scale = 20
    width, height = nx * scale, ny * scale
    pixels = bytearray(width * height * 3)
    for y in range(height):
        j = ny - 1 - y // scale
        for x in range(width):
            i = x // scale
            if util[j][i] is None:
                colour = (90, 120, 200)
            else:
                v = int(255 * (1 - min(util[j][i], 1.0)))
                colour = (v, v, v)
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
    write_png(prefix + ".png", pixels, width, height)


if __name__ == "__main__":
    main()
