#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map_picture.py : picture of the probe table of scripts/ir_map.tcl
# -----------------------------------------------------------------------------
#
# usage: ir_map_picture.py RAIL SCALE_MV OUT.png LABEL=probes.csv ...
#
# One row of panels for each table given (LABEL names the row), one panel
# for each of M6, M7 and M8: every probe is a 3 by 3 pixel square, coloured
# from dark blue (no drop) through green and yellow to red (SCALE_MV and
# over), at 4 pixels a micron. A white cross marks the point of worst drop
# of each panel. Standard library only.

import csv
import struct
import sys
import zlib

LAYERS = ("M6", "M7", "M8")
PIXELS_PER_UM = 4
MARGIN = 8


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 90)),
             (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: ir_map_picture.py RAIL SCALE_MV OUT.png LABEL=probes.csv ...")
    rail, scale, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    rows = []
    for argument in sys.argv[4:]:
        label, _, path = argument.partition("=")
        points = []
        with open(path) as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != ["rail", "layer", "x_um", "y_um", "drop_mv"]:
                sys.exit(f"{path}: unexpected header {reader.fieldnames}")
            for record in reader:
                if record["rail"] == rail and record["layer"] in LAYERS:
                    points.append((record["layer"], float(record["x_um"]),
                                   float(record["y_um"]), float(record["drop_mv"])))
        if not points:
            sys.exit(f"{path}: no {rail} probes on {', '.join(LAYERS)}")
        rows.append((label, points))

    every = [p for _, points in rows for p in points]
    x0 = min(p[1] for p in every)
    y0 = min(p[2] for p in every)
    x1 = max(p[1] for p in every)
    y1 = max(p[2] for p in every)
    panel_w = int((x1 - x0) * PIXELS_PER_UM) + 4
    panel_h = int((y1 - y0) * PIXELS_PER_UM) + 4
    width = MARGIN + len(LAYERS) * (panel_w + MARGIN)
    height = MARGIN + len(rows) * (panel_h + MARGIN)
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            at = (y * width + x) * 3
            pixels[at:at + 3] = bytes(rgb)

    for row, (label, points) in enumerate(rows):
        for column, layer in enumerate(LAYERS):
            left = MARGIN + column * (panel_w + MARGIN)
            top = MARGIN + row * (panel_h + MARGIN)
            for x in range(panel_w):
                for y in range(panel_h):
                    put(left + x, top + y, (235, 235, 235))
            worst = None
            for name, x_um, y_um, drop in points:
                if name != layer:
                    continue
                px = left + 2 + int((x_um - x0) * PIXELS_PER_UM)
                py = top + 2 + int((y1 - y_um) * PIXELS_PER_UM)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        put(px + dx, py + dy, colour(drop / scale))
                if worst is None or drop > worst[0]:
                    worst = (drop, px, py)
            if worst:
                _, px, py = worst
                for d in range(-6, 7):
                    put(px + d, py, (255, 255, 255))
                    put(px, py + d, (255, 255, 255))
            print(f"{label} {rail} {layer}: worst {worst[0] if worst else 0:.2f} mV")
    write_png(target, width, height, pixels)
    print(f"{target}: {width} x {height}, rows {', '.join(label for label, _ in rows)}, "
          f"panels {', '.join(LAYERS)}, scale 0 to {scale} mV")


if __name__ == "__main__":
    main()
