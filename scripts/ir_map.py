#!/usr/bin/env python3
"""Picture of a rail's static drop from a voltage file of sign-off's ir check.

    scripts/ir_map.py RUN/ir/VSS.voltage.csv OUT.png [--supply 0.7] [--limit-mv 21]

Each pixel is 0.5 um and shows the worst drop of the cell pins in it, from blue
(no drop) to red (the limit and above); white has no pin.
"""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def colour(t):
    # blue, cyan, green, yellow, red
    stops = np.array([[0, 0, 160], [0, 200, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], float)
    t = np.clip(t, 0, 1) * (len(stops) - 1)
    i = np.minimum(t.astype(int), len(stops) - 2)
    f = (t - i)[..., None]
    return (stops[i] * (1 - f) + stops[i + 1] * f).astype(np.uint8)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("voltage")
    ap.add_argument("png")
    ap.add_argument("--supply", type=float, default=0.7)
    ap.add_argument("--limit-mv", type=float, default=21.0)
    ap.add_argument("--pixel", type=float, default=0.5)
    a = ap.parse_args()
    xs, ys, vs = [], [], []
    with open(a.voltage) as f:
        rows = csv.reader(f)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header in {a.voltage}: {header}")
        for row in rows:
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            vs.append(float(row[5]))
    if not vs:
        sys.exit(f"ir_map: no pins in {a.voltage}")
    x, y, v = np.array(xs), np.array(ys), np.array(vs)
    ground = np.median(v) < a.supply / 2
    drop = (v if ground else a.supply - v) * 1e3
    width = int(x.max() / a.pixel) + 2
    height = int(y.max() / a.pixel) + 2
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, ((height - 1 - (y / a.pixel).astype(int)), (x / a.pixel).astype(int)), drop)
    rgb = colour(grid / a.limit_mv)
    rgb[grid < 0] = 255
    write_png(a.png, rgb)
    print(f"{a.voltage}: worst drop {drop.max():.2f} mV at ({x[drop.argmax()]:.2f}, {y[drop.argmax()]:.2f}), "
          f"mean {drop.mean():.2f} mV, {len(v)} pins")


if __name__ == "__main__":
    main()
