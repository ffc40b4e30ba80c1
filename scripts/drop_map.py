#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, rail, supply):
    """Cell supply pins and their static drop in volts, from sign-off's voltage table of one rail."""
    points = []
    try:
        with open(path, newline="") as table:
            rows = csv.DictReader(table)
            for field in ("X location", "Y location", "Voltage"):
                if field not in (rows.fieldnames or []):
                    raise SystemExit(f"drop_map: FAIL {path} has no column '{field}'")
            for row in rows:
                voltage = float(row["Voltage"])
                drop = voltage if rail == "VSS" else supply - voltage
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except OSError as error:
        raise SystemExit(f"drop_map: FAIL cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise SystemExit(f"drop_map: FAIL {path}: {error}")
    if not points:
        raise SystemExit(f"drop_map: FAIL {path} lists no pin")
    return points


def colour(share):
    """Blue through green and yellow to red as the share of the scale grows from 0 to 1."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 30, 140)), (0.35, (20, 160, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", nargs=2, action="append", required=True, metavar=("RAIL", "CSV"),
                        help="sign-off's voltage table of a rail (VDD or VSS)")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent of the supply at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    maps = []
    for rail, path in args.voltage:
        if rail not in ("VDD", "VSS"):
            raise SystemExit(f"drop_map: FAIL rail {rail} is neither VDD nor VSS")
        maps.append((rail, read_drops(path, rail, args.supply)))
    width_um = max(x for _, points in maps for x, _, _ in points)
    height_um = max(y for _, points in maps for _, y, _ in points)
    columns = int(width_um / args.bin) + 1
    rows = int(height_um / args.bin) + 1
    gap = 8
    image_width = columns * len(maps) + gap * (len(maps) - 1)
    background = (0, 0, 0)
    pixels = [[background] * image_width for _ in range(rows)]
    top = args.scale / 100 * args.supply
    for index, (rail, points) in enumerate(maps):
        worst = {}
        for x, y, drop in points:
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        offset = index * (columns + gap)
        for (column, row), drop in worst.items():
            pixels[rows - 1 - row][offset + column] = colour(drop / top)
        peak = max(drop for _, _, drop in points)
        print(f"drop_map: {rail} {len(points)} pins, worst {peak * 1000:.2f} mV ({100 * peak / args.supply:.3f}% of {args.supply} V)")
    write_png(args.out, image_width, rows, pixels)
    print(f"drop_map: wrote {args.out}, {image_width} x {rows} pixels, {args.bin} um a pixel, "
          f"full scale {args.scale}% of the supply, rails {' and '.join(rail for rail, _ in maps)} side by side")


if __name__ == "__main__":
    sys.exit(main())
