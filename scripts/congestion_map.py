#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy as np

DIRECTIONS = ("horizontal", "vertical")


def fail(message):
    raise SystemExit(f"congestion_map: FAIL {message}")


def read_table(path):
    """Gcell table of flow/toa_combiner/congestion.tcl: die, grid, layers, partitions and one row a gcell."""
    stage = die = grid = header = None
    layers = []
    partitions = []
    rows = []
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                words = line.split()
                where = f"{path}:{number}"
                try:
                    if words and words[0].isdigit() and header:
                        if len(words) != len(header):
                            fail(f"{where}: {len(words)} fields where the header has {len(header)}")
                        rows.append([float(word) for word in words])
                    elif len(words) == 3 and words[0] == "stage":
                        stage = words[1]
                    elif len(words) == 5 and words[0] == "die":
                        die = [float(word) for word in words[1:]]
                    elif len(words) == 3 and words[0] == "grid":
                        grid = (int(words[1]), int(words[2]))
                    elif len(words) == 3 and words[0] == "layer" and words[2] in DIRECTIONS:
                        layers.append((words[1], words[2]))
                    elif len(words) == 6 and words[0] == "partition":
                        partitions.append((words[1], *[float(word) for word in words[2:]]))
                    elif words[:2] == ["column", "row"]:
                        header = words
                    else:
                        fail(f"{where}: cannot parse '{line.strip()}'")
                except ValueError:
                    fail(f"{where}: cannot parse '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    if stage is None or die is None or grid is None or header is None or not layers:
        fail(f"{path} lacks its stage, die, grid, layer or header line")
    expected = ["column", "row", "x_min", "y_min", "x_max", "y_max"]
    for name, _ in layers:
        expected += [f"{name}_usage", f"{name}_capacity"]
    if header != expected:
        fail(f"{path}: header '{' '.join(header)}' does not follow the layer lines")
    columns, grid_rows = grid
    if len(rows) != columns * grid_rows:
        fail(f"{path} has {len(rows)} gcells, not {columns} x {grid_rows}")

    values = np.array(rows)
    column = values[:, 0].astype(int)
    row = values[:, 1].astype(int)
    if column.min() < 0 or column.max() >= columns or row.min() < 0 or row.max() >= grid_rows:
        fail(f"{path}: a gcell index lies outside the {columns} x {grid_rows} grid")
    seen = np.zeros((grid_rows, columns), dtype=int)
    np.add.at(seen, (row, column), 1)
    if (seen != 1).any():
        fail(f"{path}: {int((seen != 1).sum())} gcells are missing or repeated")

    def spread(index):
        plane = np.zeros((grid_rows, columns))
        plane[row, column] = values[:, index]
        return plane

    usage = {name: spread(6 + 2 * index) for index, (name, _) in enumerate(layers)}
    capacity = {name: spread(7 + 2 * index) for index, (name, _) in enumerate(layers)}
    x_min = np.zeros(columns)
    x_max = np.zeros(columns)
    y_min = np.zeros(grid_rows)
    y_max = np.zeros(grid_rows)
    x_min[column], x_max[column] = values[:, 2], values[:, 4]
    y_min[row], y_max[row] = values[:, 3], values[:, 5]
    return {"stage": stage, "die": die, "layers": layers, "partitions": partitions, "usage": usage,
            "capacity": capacity, "x": (x_min, x_max), "y": (y_min, y_max)}


def colour_planes(ratio):
    """Blue through green and yellow to red from 0 to 1, magenta over capacity, grey where no track runs."""
    stops = np.array([0.0, 0.35, 0.7, 1.0])
    colours = np.array([(20, 30, 140), (20, 160, 90), (240, 220, 40), (210, 30, 30)], dtype=float)
    clipped = np.clip(np.nan_to_num(ratio), 0.0, 1.0)
    image = np.stack([np.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)
    image[ratio > 1.0] = (230, 60, 230)
    image[np.isnan(ratio)] = (70, 70, 70)
    return image.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n")
            picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            picture.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="gcell table written by flow/toa_combiner/congestion.tcl")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--window", type=int, default=8, help="gcells a side of the windows ranked for hot spots")
    parser.add_argument("--hot-spots", type=int, default=6, help="windows listed for each direction")
    args = parser.parse_args()
    if args.scale < 1 or args.window < 1:
        fail("--scale and --window must be at least 1")

    table = read_table(args.table)
    layers = table["layers"]
    usage, capacity = table["usage"], table["capacity"]
    x_min, x_max = table["x"]
    y_min, y_max = table["y"]
    grid_rows, columns = usage[layers[0][0]].shape

    # Gcells whose centre lies in a partition
    centre_x = (x_min + x_max) / 2
    centre_y = (y_min + y_max) / 2
    covered = np.zeros((grid_rows, columns), dtype=bool)
    for _, left, bottom, right, top in table["partitions"]:
        inside_x = (centre_x > left) & (centre_x < right)
        inside_y = (centre_y > bottom) & (centre_y < top)
        covered |= np.outer(inside_y, inside_x)
    own = ~covered

    print(f"congestion_map: {args.table}, {table['stage']} stage, {columns} x {grid_rows} gcells, "
          f"{len(table['partitions'])} partitions, {int(own.sum())} gcells outside them")
    for name, direction in layers:
        over = usage[name] > capacity[name]
        full = usage[name] >= capacity[name]
        print(f"congestion_map: {name} {direction}, outside the partitions usage {usage[name][own].sum():.0f} of "
              f"{capacity[name][own].sum():.0f} tracks ({100 * usage[name][own].sum() / max(capacity[name][own].sum(), 1):.1f}%), "
              f"{int((full & own & (capacity[name] > 0)).sum())} gcells full, {int((over & own).sum())} over; "
              f"over the partitions {int((over & covered).sum())} over")

    # Ratio of each direction
    ratios = {}
    for direction in DIRECTIONS:
        names = [name for name, layer_direction in layers if layer_direction == direction]
        if not names:
            fail(f"{args.table} has no {direction} layer")
        used = sum(usage[name] for name in names)
        tracks = sum(capacity[name] for name in names)
        with np.errstate(divide="ignore", invalid="ignore"):
            ratios[direction] = np.where(tracks > 0, used / tracks, np.nan)
        share = ratios[direction][own & (tracks > 0)]
        print(f"congestion_map: {direction} ({' '.join(names)}) outside the partitions, "
              f"{100 * (share >= 0.9).mean():.1f}% of gcells at 90% or more, {100 * (share >= 1.0).mean():.1f}% full, "
              f"{int((share > 1.0).sum())} over capacity")

        # Hot spots
        windows = []
        for row in range(0, grid_rows, args.window):
            for column in range(0, columns, args.window):
                part = (slice(row, row + args.window), slice(column, column + args.window))
                mask = own[part]
                if mask.sum() * 2 < mask.size:
                    continue
                window_tracks = tracks[part][mask].sum()
                if window_tracks == 0:
                    continue
                windows.append((used[part][mask].sum() / window_tracks, row, column, part, mask))
        windows.sort(key=lambda window: -window[0])
        for rank, (ratio, row, column, part, mask) in enumerate(windows[:args.hot_spots], 1):
            last_row = min(row + args.window, grid_rows) - 1
            last_column = min(column + args.window, columns) - 1
            layer_figures = ", ".join(f"{name} {usage[name][part][mask].sum():.0f}/{capacity[name][part][mask].sum():.0f}"
                                      for name in names)
            worst = np.nanmax(ratios[direction][part][mask])
            print(f"congestion_map: {direction} hot spot {rank}, x {x_min[column]:.1f} to {x_max[last_column]:.1f} um, "
                  f"y {y_min[row]:.1f} to {y_max[last_row]:.1f} um, {100 * ratio:.1f}% "
                  f"(worst gcell {100 * worst:.1f}%): {layer_figures}")

    # Picture
    panels = []
    for direction in DIRECTIONS:
        image = colour_planes(ratios[direction])[::-1]
        image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)
        height = image.shape[0]
        for _, left, bottom, right, top in table["partitions"]:
            first_column = int(np.searchsorted(x_max, left, side="right")) * args.scale
            last_column = min(int(np.searchsorted(x_min, right, side="left")) * args.scale, image.shape[1]) - 1
            first_row = height - int(np.searchsorted(y_min, top, side="left")) * args.scale
            last_row = height - int(np.searchsorted(y_max, bottom, side="right")) * args.scale - 1
            first_row = max(first_row, 0)
            image[first_row:last_row + 1, [first_column, last_column]] = 255
            image[[first_row, last_row], first_column:last_column + 1] = 255
        panels.append(image)
    height = panels[0].shape[0]
    gap = np.zeros((height, 12, 3), dtype=np.uint8)

    # Colour bar from 0 to 125% of capacity, with a tick every 25%
    bar_ratio = np.linspace(1.25, 0.0, height)[:, None].repeat(16, axis=1)
    bar = colour_planes(bar_ratio)
    for tick in (0.25, 0.5, 0.75, 1.0):
        bar[int(round((1.25 - tick) / 1.25 * (height - 1))), :] = 255
    picture = np.concatenate([panels[0], gap, panels[1], gap, bar], axis=1)
    write_png(args.out, picture)
    print(f"congestion_map: wrote {args.out}, {picture.shape[1]} x {picture.shape[0]} pixels, {args.scale} a gcell; "
          f"horizontal layers left, vertical right, usage over capacity from blue (0) through yellow (70%) "
          f"to red (100%), magenta over capacity, partitions outlined; the bar runs from 0 to 125% with ticks every 25%")


if __name__ == "__main__":
    sys.exit(main())
