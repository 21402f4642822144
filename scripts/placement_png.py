#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture of a routed netlist, coloured by unit
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 6
SLICE_OFFSET = {"A": (0, 0), "B": (3, 0), "C": (0, 3), "D": (3, 3)}

UNITS = [
    ("ingress",   r"\.u_ingress\.",              (230, 120, 30)),
    ("writer",    r"\.u_writer\.",               (200, 40, 40)),
    ("ring",      r"\.u_ring\.",                 (150, 60, 170)),
    ("scheduler", r"\.u_scheduler\.",            (40, 160, 60)),
    ("fanout",    r"u_fanout\.",                 (240, 200, 0)),
    ("egress",    r"gen_port\[(\d+)\]\.u_egress", None),
    ("spi",       r"u_spi\.",                    (0, 170, 170)),
    ("registers", r"u_registers\.",              (120, 80, 40)),
    ("mdio",      r"gen_mdio\[\d\]\.u_mdio\.",   (255, 105, 180)),
    ("time",      r"u_time_base\.|u_reset\.",    (0, 0, 0)),
]
OTHER  = (170, 170, 170)
EMPTY  = (245, 245, 245)
IO_PIN = (60, 60, 60)

FONT = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011",
    "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111",
    "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "010101101101010", "P": "110101110100100", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111",
    "W": "101101111111101", "Y": "101101010010010", " ": "000000000000000",
}


def egress_colour(port):
    shade = 90 + (port % 8) * 18
    return (0, shade // 2, min(255, shade + 60))


def classify(name):
    for unit, pattern, colour in UNITS:
        match = re.search(pattern, name)
        if match:
            return colour if colour else egress_colour(int(match.group(1)))
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, colour):
    for ch in text.upper():
        glyph = FONT.get(ch, FONT[" "])
        for i, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(2):
                    for dx in range(2):
                        pixels[y + (i // 3) * 2 + dy][x + (i % 3) * 2 + dx] = colour
        x += 8
    return x


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a routed netlist")
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        netlist = json.load(handle)
    cells = next(iter(netlist["modules"].values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/([\w.]+)", bel)
        if not match:
            continue
        placed.append((int(match.group(1)), int(match.group(2)), match.group(3), name, cell["type"]))
    if not placed:
        sys.exit("placement_png: %s holds no placed cells" % args.routed)

    columns = max(p[0] for p in placed) + 1
    rows = max(p[1] for p in placed) + 1
    legend = 40
    width, height = columns * SCALE, rows * SCALE + legend
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for y in range(rows * SCALE):
        for x in range(width):
            pixels[y][x] = EMPTY

    for x, y, bel, name, kind in placed:
        if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
            colour = IO_PIN if kind == "TRELLIS_IO" else classify(name)
            box = (0, 0, SCALE, SCALE)
        elif kind == "DP16KD":
            colour = classify(name)
            box = (0, 0, SCALE, SCALE)
        else:
            colour = classify(name)
            dx, dy = SLICE_OFFSET.get(bel[5:6] if bel.startswith("SLICE") else "A", (0, 0))
            box = (dx, dy, dx + 3, dy + 3)
        for py in range(y * SCALE + box[1], y * SCALE + box[3]):
            for px in range(x * SCALE + box[0], x * SCALE + box[2]):
                pixels[py][px] = colour

    # legend
    x, y = 4, rows * SCALE + 6
    for unit, _, colour in UNITS:
        colour = colour or egress_colour(4)
        if x + 8 * (len(unit) + 3) > width:
            x, y = 4, y + 16
        for py in range(y, y + 10):
            for px in range(x, x + 10):
                pixels[py][px] = colour
        x = draw_text(pixels, x + 14, y, unit, (0, 0, 0)) + 12

    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
