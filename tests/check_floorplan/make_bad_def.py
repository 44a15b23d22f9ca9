#!/usr/bin/env python3
"""Bad copy of a placed DEF for the floorplan check."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    edits = parser.add_subparsers(dest="edit", required=True)
    flip = edits.add_parser("flip", help="mirror one instance about the x axis")
    flip.add_argument("instance")
    move = edits.add_parser("move", help="move the first instance whose name contains TEXT")
    move.add_argument("text")
    move.add_argument("x", type=float, help="microns from the west edge, or from the east edge if negative")
    move.add_argument("y", type=float, help="microns from the south edge, or from the north edge if negative")
    unblock = edits.add_parser("unblock", help="drop the placement blockage whose lower left corner is nearest")
    unblock.add_argument("x", type=float, help="microns from the west edge")
    unblock.add_argument("y", type=float, help="microns from the south edge")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    units = 1000
    die = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
    if die is None:
        print("make_bad_def: no DIEAREA", file=sys.stderr)
        return 1

    if args.edit == "unblock":
        return drop_blockage(lines, units, args)

    done = False
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if not match or done:
            continue
        head, name, master, x, y, middle, orientation, tail = match.groups()
        plain = name.replace("\\", "")
        if args.edit == "flip" and plain == args.instance:
            lines[index] = f"{head}{x} {y}{middle}{FLIPPED[orientation]}{tail}\n"
            print(f"make_bad_def: {plain} turned from {orientation} to {FLIPPED[orientation]}")
            done = True
        elif args.edit == "move" and args.text in plain and "PLACED" in line:
            new_x = die[0] + args.x * units if args.x >= 0 else die[2] + args.x * units
            new_y = die[1] + args.y * units if args.y >= 0 else die[3] + args.y * units
            lines[index] = f"{head}{int(new_x)} {int(new_y)}{middle}{orientation}{tail}\n"
            print(f"make_bad_def: {plain} moved to {new_x / units:.2f} {new_y / units:.2f} um")
            done = True
    if not done:
        print("make_bad_def: nothing matched the edit", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    return 0


def drop_blockage(lines, units, args):
    blockage = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \)")
    found = [(index, int(match.group(1)), int(match.group(2)))
             for index, match in ((index, blockage.match(line)) for index, line in enumerate(lines)) if match]
    header = next((index for index, line in enumerate(lines) if line.startswith("BLOCKAGES ")), None)
    if not found or header is None:
        print("make_bad_def: no placement blockage", file=sys.stderr)
        return 1
    target = (args.x * units, args.y * units)
    index, x, y = min(found, key=lambda item: abs(item[1] - target[0]) + abs(item[2] - target[1]))
    count = int(lines[header].split()[1])
    lines[header] = f"BLOCKAGES {count - 1} ;\n"
    del lines[index]
    print(f"make_bad_def: blockage at {x / units:.2f} {y / units:.2f} um dropped")
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
