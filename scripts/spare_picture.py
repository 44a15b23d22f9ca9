#!/usr/bin/env python3
# Picture of the spare modules

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (120, 130, 150)
CELL = (205, 205, 205)
SPARE = (220, 30, 30)
REVISION = (20, 120, 220)


def log(text):
    print(f"spare_picture: {text}", flush=True)


# Read the sizes of every cell and block from the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Read the die and the placed components of a DEF
def read_components(path):
    units = None
    die = None
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4] if len(numbers) == 4 else [min(numbers[0::2]), min(numbers[1::2]),
                                                             max(numbers[0::2]), max(numbers[1::2])]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                pending += line
                if ";" not in line:
                    continue
                statement, pending = pending, ""
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement, re.S)
                if not match:
                    raise ValueError(f"unread component: {statement.strip()[:80]}")
                name, master, _, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        raise ValueError(f"{path} has no units or die area")
    return units, die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells with its spare modules marked")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Read the layout
    sizes = read_sizes(args.lef)
    units, die, components = read_components(args.def_path)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = (args.width - 1) / die_width
    width = args.width
    height = int(die_height * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    log(f"{len(components)} components on a die of {die_width:.2f} x {die_height:.2f} um, {width} x {height} pixels")

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0] / units) * scale) - grow)
        right = min(width - 1, int((x1 - die[0] / units) * scale) + grow)
        top = max(0, height - 1 - int((y1 - die[1] / units) * scale) - grow)
        bottom = min(height - 1, height - 1 - int((y0 - die[1] / units) * scale) + grow)
        line = bytes(colour) * (right - left + 1)
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + len(line)] = line

    # Draw the blocks and cells, then the spares over them a pixel larger
    spares = []
    revision = []
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x / units, y / units, x / units + cell_width, y / units + cell_height)
        if name.startswith("spare_"):
            spares.append(box)
        elif "u_revision" in name:
            revision.append(box)
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        elif master.startswith("sg13g2_"):
            fill(*box, CELL)
        else:
            fill(*box, MACRO)
    if unknown:
        log(f"FAIL no size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return 1
    for box in spares:
        fill(*box, SPARE, grow=1)
    for box in revision:
        fill(*box, REVISION, grow=2)

    # Draw the die's outline
    for edge in ((0, 0, width - 1, 0), (0, height - 1, width - 1, height - 1), (0, 0, 0, height - 1),
                 (width - 1, 0, width - 1, height - 1)):
        for row in range(edge[1], edge[3] + 1):
            for column in range(edge[0], edge[2] + 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(OUTLINE)

    write_png(args.out, width, height, pixels)
    log(f"{len(spares)} spare cells in red and {len(revision)} revision ties in blue, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
