"""Usage: python3 flow/drc_map.py DRC_REPORT MACRO_TCL OUT_PREFIX [--die W H] [--lef-dir DIR]

Maps one detailed-router violation report by layer, type and place: counts by
layer and type, the 20 um squares with the most markers, and how many lie
within reach of a macro edge. Writes OUT_PREFIX.txt and OUT_PREFIX.png.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

SQUARE = 20.0
MACRO_REACH = 4.0
SCALE = 3

LAYER_COLOURS = {
    "M1": (120, 120, 120), "M2": (220, 40, 40), "M3": (40, 150, 40), "M4": (40, 80, 220),
    "M5": (220, 150, 20), "M6": (150, 40, 180), "M7": (20, 170, 170),
}


class ReportError(Exception):
    pass


def read_report(path):
    markers = []
    kind = None
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:") or text.startswith("congested"):
            continue
        elif text.startswith("bbox"):
            match = pattern.match(text)
            if not match or kind is None:
                raise ReportError(f"{path}:{number}: unparsed marker line: {text}")
            x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
            markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
    return markers


def lef_size(lef_dir, master):
    text = (Path(lef_dir) / f"{master}.lef").read_text()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    if not match:
        raise ReportError(f"no SIZE in {master}.lef")
    return float(match.group(1)), float(match.group(2))


def read_macros(path, lef_dir):
    macros = []
    pattern = re.compile(r"place_macro -macro_name \{(\S+)\} -location \{([\d.]+) ([\d.]+)\} -orientation (\S+)")
    masters = {"u_result_store": "fakeram7_64x256", "u_tile_memory": "fakeram7_256x32", "u_buffer": "fakeram_256x64"}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise ReportError(f"{path}: unparsed macro line: {line}")
        name = match.group(1).replace("\\", "")
        master = next((value for key, value in masters.items() if key in name), None)
        if master is None:
            raise ReportError(f"{path}: no master known for {name}")
        width, height = lef_size(lef_dir, master)
        x, y = float(match.group(2)), float(match.group(3))
        macros.append((name, x, y, x + width, y + height))
    return macros


def near_macro(x, y, macros):
    for _, left, bottom, right, top in macros:
        if left - MACRO_REACH <= x <= right + MACRO_REACH and bottom - MACRO_REACH <= y <= top + MACRO_REACH:
            return True
    return False


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def draw(path, die, macros, markers):
    width, height = int(die[0] * SCALE), int(die[1] * SCALE)
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for _, left, bottom, right, top in macros:
        x1, y1, x2, y2 = (int(value * SCALE) for value in (left, bottom, right, top))
        for x in range(x1, x2 + 1):
            for y in range(y1, y2 + 1):
                edge = x in (x1, x2) or y in (y1, y2)
                put(x, y, (60, 60, 60) if edge else (225, 225, 225))
    for _, layer, x, y in markers:
        colour = LAYER_COLOURS.get(layer, (0, 0, 0))
        centre_x, centre_y = int(x * SCALE), int(y * SCALE)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(centre_x + dx, centre_y + dy, colour)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("macro_tcl")
    parser.add_argument("out_prefix")
    parser.add_argument("--die", nargs=2, type=float, default=(220.32, 146.88))
    parser.add_argument("--lef-dir", default=None)
    arguments = parser.parse_args()
    lef_dir = arguments.lef_dir or str(Path(__import__("os").environ["FLOW_HOME"]) / "platforms/asap7/lef")

    try:
        markers = read_report(arguments.report)
        macros = read_macros(arguments.macro_tcl, lef_dir)
    except (ReportError, OSError) as error:
        print(f"drc_map: FAIL: {error}")
        return 1
    if not markers:
        print(f"drc_map: FAIL: no markers read from {arguments.report}")
        return 1

    by_layer = Counter(layer for _, layer, _, _ in markers)
    by_type = Counter((layer, kind) for kind, layer, _, _ in markers)
    by_square = Counter((int(x // SQUARE), int(y // SQUARE)) for _, _, x, y in markers)
    near = sum(near_macro(x, y, macros) for _, _, x, y in markers)

    lines = [f"{len(markers)} markers in {arguments.report}", "", "by layer"]
    lines += [f"  {layer:4} {count:7}" for layer, count in sorted(by_layer.items())]
    lines += ["", "by layer and type (20 largest)"]
    lines += [f"  {layer:4} {kind:28} {count:7}" for (layer, kind), count in by_type.most_common(20)]
    lines += ["", f"by {SQUARE:g} um square (x, y of the lower-left corner, 15 largest)"]
    for (column, row), count in by_square.most_common(15):
        square = [column * SQUARE, row * SQUARE]
        layers = Counter(layer for _, layer, x, y in markers
                         if int(x // SQUARE) == column and int(y // SQUARE) == row)
        top = ", ".join(f"{layer} {number}" for layer, number in layers.most_common(3))
        lines.append(f"  x {square[0]:5.0f} y {square[1]:5.0f} {count:7}   {top}")
    lines += ["", f"within {MACRO_REACH:g} um of a macro: {near} of {len(markers)} ({100 * near / len(markers):.1f}%)"]
    cells = [(x + 0.5, y + 0.5) for x in range(int(arguments.die[0])) for y in range(int(arguments.die[1]))]
    ring = sum(near_macro(x, y, macros) for x, y in cells)
    lines.append(f"area within {MACRO_REACH:g} um of a macro, macros included: {ring} of {len(cells)} um2 "
                 f"({100 * ring / len(cells):.1f}%)")

    Path(arguments.out_prefix + ".txt").write_text("\n".join(lines) + "\n")
    draw(arguments.out_prefix + ".png", arguments.die, macros, markers)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
