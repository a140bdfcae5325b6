#!/usr/bin/env python3
"""Draw a map of one rail's static drop from sign-off's solver output.

Reads the voltage file that sign-off's drop check writes for a net
(ir/NET.voltage.csv: instance, terminal, layer, x, y, voltage in volts) and the
supply voltage from the same run's script (ir/NET.tcl), and writes a PNG in which
each bin of BIN um shows the worst drop of the terminals inside it, from dark
blue (no drop) to red (the worst drop of the rail), with a colour bar on the
right. Bins without a terminal stay grey. The solver reads a hardened block at
one terminal, so instances that --dot matches are drawn as a square of 7 bins. It prints the worst drop, in mV and
in percent of the supply, and where it is.

The PNG is written with zlib alone, so the script needs no imaging package.
"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


def fail(text):
    print(f"FAIL ir_map: {text}")
    sys.exit(1)


def supply(tcl, net):
    text = tcl.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    name = re.search(r'^set ::so::net "([^"]+)"$', text, re.M)
    if not volts or not name:
        fail(f"{tcl}: no supply voltage or net name")
    if name.group(1) != net:
        fail(f"{tcl} solves {name.group(1)}, not {net}")
    return float(volts.group(1))


def terminals(path, net, volts):
    """(x, y, drop) of every terminal; drop in volts."""
    rows = []
    with path.open(newline="") as file:
        reader = csv.reader(file)
        head = next(reader, None)
        if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {head}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
            drop = voltage if net == "VSS" else volts - voltage
            rows.append((x, y, drop, row[0]))
    if not rows:
        fail(f"{path}: no terminals")
    return rows


def colour(fraction):
    """Dark blue through cyan, green and yellow to red."""
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 150, 220)), (0.5, (40, 190, 80)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder (holds ir/)")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--dot", default="", help="regular expression of block instances")
    args = parser.parse_args()

    folder = Path(args.run) / "ir"
    for name in (f"{args.net}.voltage.csv", f"{args.net}.tcl"):
        if not (folder / name).is_file():
            fail(f"no {folder / name}")
    volts = supply(folder / f"{args.net}.tcl", args.net)
    rows = terminals(folder / f"{args.net}.voltage.csv", args.net, volts)

    width_um = max(r[0] for r in rows)
    height_um = max(r[1] for r in rows)
    columns = int(width_um / args.bin) + 1
    lines = int(height_um / args.bin) + 1
    grid = [[None] * columns for _ in range(lines)]
    dots = 0
    for x, y, drop, name in rows:
        i, j = int(y / args.bin), int(x / args.bin)
        size = 3 if args.dot and re.fullmatch(args.dot, name) else 0
        dots += bool(size)
        for a in range(max(i - size, 0), min(i + size + 1, lines)):
            for b in range(max(j - size, 0), min(j + size + 1, columns)):
                if grid[a][b] is None or drop > grid[a][b]:
                    grid[a][b] = drop
    if args.dot and not dots:
        fail(f"no instance matches --dot {args.dot}")
    worst = max(rows, key=lambda r: r[2])
    top = worst[2] if worst[2] > 0 else 1.0

    s = args.scale
    bar = 12
    width = columns * s + 8 + bar
    height = lines * s
    pixels = []
    for y in range(height):
        i = lines - 1 - y // s
        row = []
        for x in range(columns * s):
            value = grid[i][x // s]
            row.append((128, 128, 128) if value is None else colour(value / top))
        row += [(255, 255, 255)] * 8
        row += [colour(1.0 - y / max(height - 1, 1))] * bar
        pixels.append(row)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_png(out, pixels, width, height)
    print(f"{args.net}: {len(rows)} terminals, worst drop {worst[2] * 1000:.2f} mV "
          f"({worst[2] / volts * 100:.2f}% of {volts} V) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) um; "
          f"map {columns} x {lines} bins of {args.bin} um, colour bar 0 to {top * 1000:.2f} mV; wrote {out}")


if __name__ == "__main__":
    main()
