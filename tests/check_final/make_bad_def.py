#!/usr/bin/env python3
"""Bad copy of a routed or placed DEF for the final layout check."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_final  # noqa: E402

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
SPECIAL_WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) (\d+)( .*\( )(-?\d+) (-?\d+)( \) \( )(\S+) (\S+)( \).*)$")
SPECIAL_VIA = re.compile(r"^\s*NEW (\S+) 0 .*\( (-?\d+) (-?\d+) \) (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    edits = parser.add_subparsers(dest="edit", required=True)
    edit = edits.add_parser("flip", help="mirror one instance about the x axis")
    edit.add_argument("instance")
    edit = edits.add_parser("shift", help="move one instance by DX DY microns")
    edit.add_argument("instance")
    edit.add_argument("dx", type=float)
    edit.add_argument("dy", type=float)
    edit = edits.add_parser("place", help="place one instance at X Y microns")
    edit.add_argument("instance")
    edit.add_argument("x", type=float)
    edit.add_argument("y", type=float)
    edit = edits.add_parser("pull", help="move every standard cell west so that it ends at X microns or before")
    edit.add_argument("x", type=float)
    edit = edits.add_parser("master", help="give COUNT instances of master OLD the master NEW")
    edit.add_argument("old")
    edit.add_argument("new")
    edit.add_argument("count", type=int, nargs="?", default=0)
    edit = edits.add_parser("wire-layer", help="move the first signal wire on layer OLD to layer NEW")
    edit.add_argument("old")
    edit.add_argument("new")
    edits.add_parser("unroute", help="drop the wires of the first routed signal net")
    edit = edits.add_parser("special-layer", help="move the first special wire of NET on layer OLD to layer NEW")
    edit.add_argument("net")
    edit.add_argument("old")
    edit.add_argument("new")
    edit = edits.add_parser("pin-layer", help="move the shapes of pin PIN on layer OLD to layer NEW")
    edit.add_argument("pin")
    edit.add_argument("old")
    edit.add_argument("new")
    edit = edits.add_parser("unstrap", help="drop the special vias inside the placed box of one instance")
    edit.add_argument("instance")
    edit.add_argument("lef", help="LEF view of the instance's master")
    edit = edits.add_parser("die", help="set the die to W by H microns")
    edit.add_argument("width", type=float)
    edit.add_argument("height", type=float)
    edit = edits.add_parser("stripe-x", help="move the first vertical special stripe on LAYER to X microns")
    edit.add_argument("layer")
    edit.add_argument("x", type=float)
    edit = edits.add_parser("shorten", help="end the first horizontal special stripe on LAYER halfway")
    edit.add_argument("layer")
    edit = edits.add_parser("unjoin", help="drop the special vias like the first one from LAYER, at its x")
    edit.add_argument("layer")
    edit = edits.add_parser("truncate", help="cut the file before its last LINES lines")
    edit.add_argument("lines", type=int)
    edit = edits.add_parser("garble", help="add an unknown option to the first net of section NETS")
    edit = edits.add_parser("drop-section", help="leave out one section")
    edit.add_argument("section")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    units = next((int(line.split()[3]) for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), 1000)
    try:
        message = EDITS[args.edit](lines, units, args)
    except EditError as error:
        print(f"make_bad_def: {error}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"make_bad_def: {message}")
    return 0


class EditError(Exception):
    pass


def section_range(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise EditError(f"no {name} section")
    return start, end


def component_line(lines, instance):
    start, end = section_range(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if match and match.group(2).replace("\\", "") == instance:
            return index, match
    raise EditError(f"no placed instance {instance}")


def rewrite_component(lines, index, match, x, y, orient=None):
    head, _, _, _, _, middle, old, tail = match.groups()
    lines[index] = f"{head}{x} {y}{middle}{orient or old}{tail}\n"


def edit_flip(lines, units, args):
    index, match = component_line(lines, args.instance)
    orient = match.group(7)
    rewrite_component(lines, index, match, match.group(4), match.group(5), FLIPPED[orient])
    return f"{args.instance} turned from {orient} to {FLIPPED[orient]}"


def edit_shift(lines, units, args):
    index, match = component_line(lines, args.instance)
    x = int(match.group(4)) + round(args.dx * units)
    y = int(match.group(5)) + round(args.dy * units)
    rewrite_component(lines, index, match, x, y)
    return f"{args.instance} moved by {args.dx} {args.dy} um to {x / units:.2f} {y / units:.2f} um"


def edit_place(lines, units, args):
    index, match = component_line(lines, args.instance)
    rewrite_component(lines, index, match, round(args.x * units), round(args.y * units))
    return f"{args.instance} placed at {args.x} {args.y} um"


def cell_sizes():
    lef = check_final.Lef()
    files, _, _ = check_final.lef_files("lane")
    for file in files:
        lef.read(file)
    return {name: macro["size"] for name, macro in lef.macros.items() if macro["size"]}


def edit_pull(lines, units, args):
    sizes = cell_sizes()
    limit = round(args.x * units)
    start, end = section_range(lines, "COMPONENTS")
    moved = 0
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if not match or match.group(3) not in sizes:
            continue
        x = int(match.group(4))
        width = sizes[match.group(3)][0]
        if x + width > limit:
            rewrite_component(lines, index, match, limit - width, match.group(5))
            moved += 1
    return f"{moved} cells moved west to end at {args.x} um"


def edit_master(lines, units, args):
    start, end = section_range(lines, "COMPONENTS")
    changed = 0
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) > 2 and words[0] == "-" and words[2] == args.old:
            lines[index] = lines[index].replace(f" {args.old} ", f" {args.new} ", 1)
            changed += 1
            if changed == args.count:
                break
    if not changed:
        raise EditError(f"no instance of {args.old}")
    return f"{changed} instances of {args.old} given the master {args.new}"


def edit_wire_layer(lines, units, args):
    start, end = section_range(lines, "NETS")
    pattern = re.compile(rf"^(\s*(?:\+ ROUTED|NEW) ){re.escape(args.old)}( \( \S+ \S+ \) \( \S+ \S+ \).*)$")
    for index in range(start + 1, end):
        match = pattern.match(lines[index].rstrip("\n"))
        if match:
            lines[index] = f"{match.group(1)}{args.new}{match.group(2)}\n"
            net = next(lines[back].split()[1] for back in range(index, start, -1) if lines[back].lstrip().startswith("- "))
            return f"wire of {net} at line {index + 1} moved from {args.old} to {args.new}"
    raise EditError(f"no wire on {args.old}")


def edit_unroute(lines, units, args):
    start, end = section_range(lines, "NETS")
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("+ ROUTED"):
            last = index
            while not lines[last].rstrip().endswith(";"):
                last += 1
            net = next(lines[back].split()[1] for back in range(index, start, -1) if lines[back].lstrip().startswith("- "))
            lines[index:last + 1] = ["      ;\n"]
            return f"wires of {net} dropped ({last + 1 - index} lines)"
    raise EditError("no routed net")


def special_net_range(lines, net):
    start, end = section_range(lines, "SPECIALNETS")
    first = next((index for index in range(start + 1, end) if lines[index].split()[:2] == ["-", net]), None)
    if first is None:
        raise EditError(f"no special net {net}")
    last = next(index for index in range(first + 1, end + 1)
                if index == end or lines[index].lstrip().startswith("- "))
    return first, last


def edit_special_layer(lines, units, args):
    first, last = special_net_range(lines, args.net)
    for index in range(first, last):
        match = SPECIAL_WIRE.match(lines[index].rstrip("\n"))
        if match and match.group(2) == args.old and int(match.group(3)) > 0:
            lines[index] = lines[index].replace(f" {args.old} ", f" {args.new} ", 1)
            return f"{args.net} wire at line {index + 1} moved from {args.old} to {args.new}"
    raise EditError(f"no wire of {args.net} on {args.old}")


def edit_pin_layer(lines, units, args):
    start, end = section_range(lines, "PINS")
    changed = 0
    inside = False
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["-"]:
            inside = words[1] == args.pin
        elif inside and words[:3] == ["+", "LAYER", args.old]:
            lines[index] = lines[index].replace(f"LAYER {args.old} ", f"LAYER {args.new} ", 1)
            changed += 1
    if not changed:
        raise EditError(f"no shape of pin {args.pin} on {args.old}")
    return f"{changed} shapes of pin {args.pin} moved from {args.old} to {args.new}"


def edit_unstrap(lines, units, args):
    lef = check_final.Lef()
    lef.read(args.lef)
    index, match = component_line(lines, args.instance)
    size = lef.macros[match.group(3)]["size"]
    component = {"at": (int(match.group(4)), int(match.group(5))), "orient": match.group(7)}
    box = check_final.placed_box(component, size)
    start, end = section_range(lines, "SPECIALNETS")
    kept = lines[:start + 1]
    dropped = 0
    for line in lines[start + 1:end]:
        via = SPECIAL_VIA.match(line.rstrip("\n"))
        if via and check_final.inside((int(via.group(2)), int(via.group(3))), box):
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        raise EditError(f"no special via over {args.instance}")
    lines[:] = kept + lines[end:]
    return f"{dropped} special vias over {args.instance} dropped"


def edit_die(lines, units, args):
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            lines[index] = f"DIEAREA ( 0 0 ) ( {round(args.width * units)} {round(args.height * units)} ) ;\n"
            return f"die set to {args.width} x {args.height} um"
    raise EditError("no DIEAREA")


def edit_stripe_x(lines, units, args):
    start, end = section_range(lines, "SPECIALNETS")
    x = round(args.x * units)
    # Move the longest stripe, which runs beside the lanes
    longest = None
    for index in range(start + 1, end):
        match = SPECIAL_WIRE.match(lines[index].rstrip("\n"))
        if match and match.group(2) == args.layer and int(match.group(3)) > 0 and match.group(5) == match.group(8):
            length = abs(int(match.group(9)) - int(match.group(6)))
            if longest is None or length > longest[0]:
                longest = (length, index, match)
    if longest is None:
        raise EditError(f"no vertical stripe on {args.layer}")
    _, index, match = longest
    head, layer, width, middle, _, y0, between, _, y1, tail = match.groups()
    lines[index] = f"{head}{layer} {width}{middle}{x} {y0}{between}{x} {y1}{tail}\n"
    return f"{args.layer} stripe at line {index + 1} moved to x {args.x} um"


def edit_shorten(lines, units, args):
    start, end = section_range(lines, "SPECIALNETS")
    for index in range(start + 1, end):
        match = SPECIAL_WIRE.match(lines[index].rstrip("\n"))
        if match and match.group(2) == args.layer and int(match.group(3)) > 0 and match.group(6) == match.group(9):
            head, layer, width, middle, x0, y0, between, x1, y1, tail = match.groups()
            half = (int(x0) + int(x1)) // 2
            lines[index] = f"{head}{layer} {width}{middle}{x0} {y0}{between}{half} {y1}{tail}\n"
            return f"{args.layer} stripe at line {index + 1} ended at x {half / units:.2f} um"
    raise EditError(f"no horizontal stripe on {args.layer}")


def edit_unjoin(lines, units, args):
    start, end = section_range(lines, "SPECIALNETS")
    vias = [(index, SPECIAL_VIA.match(lines[index].rstrip("\n"))) for index in range(start + 1, end)]
    vias = [(index, match) for index, match in vias if match]
    first = next((match for _, match in vias if match.group(1) == args.layer), None)
    if first is None:
        raise EditError(f"no special via from {args.layer}")
    via, x = first.group(4), first.group(2)
    dropped = {index for index, match in vias if match.group(4) == via and match.group(2) == x}
    lines[:] = [line for index, line in enumerate(lines) if index not in dropped]
    return f"{len(dropped)} vias {via} at x {int(x) / units:.2f} um dropped"


def edit_truncate(lines, units, args):
    del lines[len(lines) - args.lines:]
    return f"last {args.lines} lines cut"


def edit_garble(lines, units, args):
    start, _ = section_range(lines, "NETS")
    lines.insert(start + 2, "      + THICKNESS 3\n")
    return f"unknown net option added at line {start + 3}"


def edit_drop_section(lines, units, args):
    start, end = section_range(lines, args.section)
    del lines[start:end + 1]
    return f"section {args.section} left out"


EDITS = {"flip": edit_flip, "shift": edit_shift, "place": edit_place, "pull": edit_pull, "master": edit_master,
         "wire-layer": edit_wire_layer, "unroute": edit_unroute, "special-layer": edit_special_layer,
         "pin-layer": edit_pin_layer, "unstrap": edit_unstrap, "die": edit_die, "stripe-x": edit_stripe_x,
         "shorten": edit_shorten, "unjoin": edit_unjoin, "truncate": edit_truncate, "garble": edit_garble,
         "drop-section": edit_drop_section}


if __name__ == "__main__":
    sys.exit(main())
