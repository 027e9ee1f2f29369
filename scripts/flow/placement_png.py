#!/usr/bin/env python3
"""Draws the placement of a nextpnr --placed-svg file as a small PNG, one square per tile.

Tile rows named by --blocked-rows are the placement blockage: their logic
cell sites hold blockage cells, so their tiles are drawn dark grey whatever
else they hold."""
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([-0-9.]+)" y="([-0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"/>')

BACKGROUND = (255, 255, 255)
EMPTY_TILE = (226, 226, 226)
LOW = (255, 214, 130)
HIGH = (170, 0, 0)
BLOCK = (40, 90, 200)
PAD = (40, 150, 60)
BLOCKED = (90, 90, 90)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(png)
    return len(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--tile", type=int, default=8, help="pixels per tile")
    parser.add_argument("--limit", type=int, default=200_000, help="largest PNG in bytes")
    parser.add_argument("--blocked-rows", default="",
                        help="comma-separated tile rows of the placement blockage, drawn dark grey")
    args = parser.parse_args()
    try:
        blocked_rows = {int(row) for row in args.blocked_rows.split(",") if row.strip()}
    except ValueError:
        print(f"placement picture: cannot read the blocked rows '{args.blocked_rows}'")
        return 2

    tiles = []
    used = []
    try:
        with open(args.svg) as handle:
            for line in handle:
                match = RECT.match(line.strip())
                if not match:
                    continue
                x, y, width, height = (float(value) for value in match.groups()[:4])
                if match.group(6) == "none":
                    if width >= 10 and height >= 10:
                        tiles.append((x, y, width, height))
                elif match.group(6).lower() not in ("#fff", "#ffffff"):
                    # slice bels are small, block RAMs and multipliers tall, I/O wide or tall
                    if width * height < 2:
                        kind = None
                    elif width < 3 and height > 8:
                        kind = BLOCK
                    else:
                        kind = PAD
                    used.append((x + width / 2, y + height / 2, kind))
    except OSError as error:
        print(f"placement picture: cannot read {args.svg}: {error}")
        return 2
    if not tiles or not used:
        print(f"placement picture: {args.svg} has {len(tiles)} tiles and {len(used)} placed bels")
        return 2

    # Tiles sit on a regular pitch, so a bel belongs to the tile cell it falls
    # in. Outlines of other sizes are bels and groups of tiles.
    sizes = {}
    for _, _, width, height in tiles:
        sizes[(round(width, 1), round(height, 1))] = sizes.get((round(width, 1), round(height, 1)), 0) + 1
    tile_size = max(sizes, key=sizes.get)
    tiles = [tile for tile in tiles if (round(tile[2], 1), round(tile[3], 1)) == tile_size]
    columns = sorted({round(x, 1) for x, _, _, _ in tiles})
    rows = sorted({round(y, 1) for _, y, _, _ in tiles})
    pitch_x = min(b - a for a, b in zip(columns, columns[1:]))
    pitch_y = min(b - a for a, b in zip(rows, rows[1:]))
    origin_x, origin_y = columns[0], rows[0]
    present = {(int((x - origin_x) / pitch_x + 0.5), int((y - origin_y) / pitch_y + 0.5)) for x, y, _, _ in tiles}
    counts = {}
    hard = {}
    for x, y, kind in used:
        key = (int((x - origin_x) / pitch_x), int((y - origin_y) / pitch_y))
        if kind:
            hard[key] = kind
        else:
            counts[key] = counts.get(key, 0) + 1
    peak = max(counts.values()) if counts else 1

    # I/O sits in the ring around the tile grid
    keys = set(present) | set(counts) | set(hard)
    low_column = min(key[0] for key in keys)
    low_row = min(key[1] for key in keys)
    grid_width = max(key[0] for key in keys) - low_column + 1
    grid_height = max(key[1] for key in keys) - low_row + 1
    present = {(column - low_column, row - low_row) for column, row in present}
    counts = {(column - low_column, row - low_row): value for (column, row), value in counts.items()}
    hard = {(column - low_column, row - low_row): value for (column, row), value in hard.items()}

    size = args.tile
    width, height = grid_width * size, grid_height * size
    image = [bytearray(BACKGROUND * width) for _ in range(height)]
    for column in range(grid_width):
        for row in range(grid_height):
            key = (column, row)
            if key not in present and key not in counts and key not in hard:
                continue
            if key in hard:
                colour = hard[key]
            elif row + low_row in blocked_rows and key in counts:
                colour = BLOCKED
            elif key in counts:
                share = round(8 * counts[key] / peak) / 8
                colour = tuple(int(low + (high - low) * share) for low, high in zip(LOW, HIGH))
            else:
                colour = EMPTY_TILE
            for line in range(row * size, row * size + size - 1):
                image[line][column * size * 3:(column * size + size - 1) * 3] = bytes(colour * (size - 1))
    length = write_png(args.png, width, height, image)
    print(f"placement picture: {args.png}, {width} x {height} pixels, {len(used)} bels, "
          f"{len(counts)} logic tiles, {len(hard)} block and I/O tiles, {length} bytes")
    if length > args.limit:
        print(f"placement picture: {length} bytes is above the {args.limit} byte limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
