#!/usr/bin/env python3
"""Copies of a final DEF with spare modules added, broken spares or another spare share, for the spare check"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_final  # noqa: E402

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;")
HEADER = "instance\tmaster\tx_um\ty_um\torientation\n"
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
PAD_MASTER = "sg13g2_inv_1"
CONNECTION = re.compile(r" \( (\S+) (\S+) \)")
DATABASE_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

# Module rows, lower first: kind, master, input pins and their tie
MODULE = (
    (("inv0", "sg13g2_inv_1", {"A": "low0"}), ("inv1", "sg13g2_inv_1", {"A": "low0"}),
     ("nand0", "sg13g2_nand2_1", {"A": "high", "B": "high"}), ("nand1", "sg13g2_nand2_1", {"A": "high", "B": "high"}),
     ("nor0", "sg13g2_nor2_1", {"A": "low0", "B": "low0"}), ("nor1", "sg13g2_nor2_1", {"A": "low0", "B": "low0"}),
     ("xor", "sg13g2_xor2_1", {"A": "low1", "B": "low1"}), ("mux", "sg13g2_mux2_1", {"A0": "low1", "A1": "low1", "S": "low1"}),
     ("buf", "sg13g2_buf_2", {"A": "low0"})),
    (("flop", "sg13g2_sdfrbpq_1", {"D": "low1", "SCD": "low1", "SCE": "low1", "RESET_B": "high", "CLK": "clock"}),
     ("low0", "sg13g2_tielo", {"L_LO": "low0"}), ("low1", "sg13g2_tielo", {"L_LO": "low1"}),
     ("high", "sg13g2_tiehi", {"L_HI": "high"})),
)


class EditError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--record-in", help="record of the inserted spares that goes with SOURCE")
    parser.add_argument("--record-out", required=True, help="record that goes with TARGET")
    edits = parser.add_subparsers(dest="edit", required=True)
    edit = edits.add_parser("add", help="add spare modules on a staggered grid")
    edit.add_argument("--pitch-x", type=float, default=170.0)
    edit.add_argument("--pitch-y", type=float, default=85.0)
    edit.add_argument("--search", type=float, default=100.0, help="farthest move of a grid point, um")
    edit.add_argument("--reach", type=float, default=100.0, help="leave out a point with no cell this near, um")
    edit.add_argument("--spacing", type=float, default=60.0, help="least distance between modules, um")
    edit.add_argument("--halo", type=float, default=5.0, help="space kept around blocks, um")
    edit.add_argument("--holes", type=int, default=30, help="most modules added where the grid leaves a hole")
    edit.add_argument("--margin", type=float, default=0.0, help="estimated reach kept under --reach, um")
    edit = edits.add_parser("drop-area", help="delete every module whose centre is within RADIUS um of X Y")
    edit.add_argument("x", type=float)
    edit.add_argument("y", type=float)
    edit.add_argument("radius", type=float)
    edit = edits.add_parser("drop-cell", help="delete one spare")
    edit.add_argument("instance")
    edit = edits.add_parser("shift", help="move one spare by DX DY um")
    edit.add_argument("instance")
    edit.add_argument("dx", type=float)
    edit.add_argument("dy", type=float)
    edit = edits.add_parser("resize", help="give one spare another master")
    edit.add_argument("instance")
    edit.add_argument("master")
    edit = edits.add_parser("wire-pin", help="move one pin of a spare from its net, if any, to a logic net")
    edit.add_argument("instance")
    edit.add_argument("pin")
    edit = edits.add_parser("cut-pin", help="take one pin of a spare off its net")
    edit.add_argument("instance")
    edit.add_argument("pin")
    edit = edits.add_parser("garble", help="add an unknown option to one spare's component line")
    edit.add_argument("instance")
    edit = edits.add_parser("area-share", help="add or delete logic cells until the spares take PERCENT of the "
                                               "standard-cell area")
    edit.add_argument("percent", type=float)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    record = []
    if args.record_in:
        with open(args.record_in) as handle:
            record = handle.readlines()
    units = next((int(line.split()[3]) for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), 1000)
    try:
        if args.edit != "add" and not record:
            raise EditError("the edits need --record-in")
        message = EDITS[args.edit](lines, record, units, args)
    except EditError as error:
        print(f"make_spare_def: {error}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    with open(args.record_out, "w") as handle:
        handle.writelines(record or [HEADER])
    print(f"make_spare_def: {message}")
    return 0


def section_range(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index in range(start or 0, len(lines)) if lines[index].startswith(f"END {name}")), None)
    if start is None or end is None:
        raise EditError(f"no {name} section")
    return start, end


def recount(lines, name, change):
    start, _ = section_range(lines, name)
    count = int(lines[start].split()[1]) + change
    lines[start] = f"{name} {count} ;\n"


def views(level, masters):
    lef = check_final.Lef()
    files, blocks, sram = check_final.lef_files(level)
    for file in files:
        lef.read(file)
    for master in sorted(set(masters) - set(lef.macros)):
        lef.read(blocks.get(master, os.path.join(sram, f"{master}.lef")))
    return lef


# Spare modules on a staggered grid

def free_intervals(segments, y0, y1, blocked):
    intervals = list(segments)
    for bx0, by0, bx1, by1 in blocked:
        if by1 <= y0 or by0 >= y1:
            continue
        cut = []
        for x0, x1 in intervals:
            if bx1 <= x0 or bx0 >= x1:
                cut.append((x0, x1))
                continue
            if bx0 > x0:
                cut.append((x0, bx0))
            if bx1 < x1:
                cut.append((bx1, x1))
        intervals = cut
    return intervals


def intersect(first, second):
    return [(max(a0, b0), min(a1, b1)) for a0, a1 in first for b0, b1 in second if min(a1, b1) > max(a0, b0)]


def find_spot(rows, row_y, height, width, site, blocked, target_x, target_y, search):
    best = None
    for index in range(len(row_y) - 1):
        y0 = row_y[index]
        if row_y[index + 1] != y0 + height:
            continue
        dy = abs(y0 + height - target_y)
        if dy > search:
            continue
        intervals = free_intervals(intersect(rows[y0][0], rows[y0 + height][0]), y0, y0 + 2 * height, blocked)
        for x0, x1 in intervals:
            first = -(-x0 // site) * site
            last = (x1 - width) // site * site
            if last < first:
                continue
            x = min(max(round((target_x - width / 2) / site) * site, first), last)
            distance = abs(x + width / 2 - target_x) + dy
            if distance <= search and (best is None or distance < best[0]):
                best = (distance, x, index)
    return best


def edit_add(lines, record, units, args):
    import numpy

    design = next((line.split()[1] for line in lines[:20] if line.startswith("DESIGN ")), None)
    placed = {}
    start, end = section_range(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if match:
            placed[match.group(2)] = (match.group(3), int(match.group(4)), int(match.group(5)), match.group(7))
    if any(name.startswith("spare_") for name in placed):
        raise EditError("the DEF holds spares already")
    masters = {master for master, _, _, _ in placed.values()} | {cell[1] for row in MODULE for cell in row}
    lef = views(design, masters)

    # Rows, blocks and standard cells
    rows = {}
    site = None
    for line in lines:
        match = ROW.match(line)
        if match:
            x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(6))
            rows.setdefault(y, ([], match.group(4)))[0].append((x, x + count * step))
            site = step
    if not rows:
        raise EditError("no rows")
    height = lef.macros["CoreSite"]["size"][1]
    row_y = sorted(rows)
    halo = round(args.halo * units)
    blocked = []
    centres = []
    for name, (master, x, y, orient) in placed.items():
        view = lef.macros[master]
        box = check_final.placed_box({"at": (x, y), "orient": orient}, view["size"])
        if view["class"].startswith("BLOCK"):
            blocked.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        elif view["class"].startswith("CORE") and view["class"] != "CORE SPACER":
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    centres = numpy.array(centres)

    # Clock leaves with their drivers
    leaves = []
    net_start, net_end = section_range(lines, "NETS")
    for index in range(net_start + 1, net_end):
        line = lines[index]
        if line.startswith("    - ") and "+ USE CLOCK" in line and " CLK )" in line:
            words = line.split()
            driver = next((words[at + 1] for at in range(len(words) - 3)
                           if words[at] == "(" and words[at + 2] == "X" and words[at + 1] in placed), None)
            if driver:
                leaves.append((index, words[1], placed[driver][1], placed[driver][2]))
    if not leaves:
        raise EditError("no clock leaf nets with a driver")

    widths = [sum(lef.macros[master]["size"][0] for _, master, _ in row) for row in MODULE]
    width = max(widths)
    core_x0 = min(x0 for segments, _ in rows.values() for x0, _ in segments)
    core_x1 = max(x1 for segments, _ in rows.values() for _, x1 in segments)
    core_y0, core_y1 = row_y[0], row_y[-1] + height
    step_x, step_y = round(args.pitch_x * units), round(args.pitch_y * units)
    search, reach, spacing = (round(value * units) for value in (args.search, args.reach, args.spacing))
    modules = []
    components = []
    nets = {}
    clock_pins = {}
    skipped = {"blocked": 0, "empty": 0, "close": 0, "holes": 0}

    # Create one module's cells and nets, each row of the footprint from its west end
    def place(name, spot_x, index, centre):
        modules.append(centre)
        blocked.append((spot_x, row_y[index], spot_x + width, row_y[index] + 2 * height))
        leaf = min(leaves, key=lambda leaf: abs(leaf[2] - centre[0]) + abs(leaf[3] - centre[1]))
        for row, cells in enumerate(MODULE):
            cell_y = row_y[index + row]
            orient = rows[cell_y][1]
            cell_x = spot_x + (width - widths[row]) // 2 // site * site
            for kind, master, pins in cells:
                instance = f"{name}_{kind}"
                components.append(f"    - {instance} {master} + FIXED ( {cell_x} {cell_y} ) {orient} ;\n")
                record.append(f"{instance}\t{master}\t{cell_x / units:.3f}\t{cell_y / units:.3f}\t"
                              f"{DATABASE_ORIENT[orient]}\n")
                for pin, source in pins.items():
                    if source == "clock":
                        clock_pins.setdefault(leaf[0], []).append(f"( {instance} {pin} )")
                    else:
                        nets.setdefault(f"{name}_{source}", []).append(f"( {instance} {pin} )")
                cell_x += lef.macros[master]["size"][0]

    # Grid points, with one more line and column beyond each edge of the core, moved onto the edge
    # The points inside the core are taken first, so that an edge point gives way to them.
    points = []
    lines_total = (core_y1 - core_y0) // step_y + 3
    for line_number in range(lines_total):
        y = core_y0 + step_y // 2 + (line_number - 1) * step_y
        x = core_x0 + (3 if line_number % 2 else 1) * step_x // 4 - step_x
        column = 0
        while x < core_x1 + step_x:
            target_x = min(max(x, core_x0 + width // 2), core_x1 - width // 2)
            target_y = min(max(y, core_y0 + height), core_y1 - height)
            moved = (target_x, target_y) != (x, y)
            points.append((moved, line_number, column, target_x, target_y))
            column += 1
            x += step_x

    for moved, line_number, column, target_x, target_y in sorted(points):
        name = f"spare_r{line_number:02d}c{column:02d}"
        spot = find_spot(rows, row_y, height, width, site, blocked, target_x, target_y, search)
        if spot is None:
            skipped["blocked"] += 1
            continue
        _, spot_x, index = spot
        centre = (spot_x + width / 2, row_y[index] + height)
        near = numpy.abs(centres[:, 0] - centre[0]) + numpy.abs(centres[:, 1] - centre[1])
        if not len(near) or near.min() > reach:
            skipped["empty"] += 1
            continue
        if any(abs(cx - centre[0]) + abs(cy - centre[1]) < spacing for cx, cy in modules):
            skipped["close"] += 1
            continue
        place(name, spot_x, index, centre)

    # Fill the holes that the grid leaves beside blocks, one module at the farthest cell at a time
    # A module's own cells spread over its footprint, so its reach is taken as the distance to its
    # centre plus half its width and half a row.
    spread = width / 2 + height / 2
    for hole in range(args.holes):
        module_centres = numpy.array(modules)
        reach_now = numpy.full(len(centres), numpy.inf)
        for cx, cy in module_centres:
            numpy.minimum(reach_now, numpy.abs(centres[:, 0] - cx) + numpy.abs(centres[:, 1] - cy) + spread,
                          out=reach_now)
        worst = int(reach_now.argmax())
        if reach_now[worst] <= reach - round(args.margin * units):
            break
        spot = find_spot(rows, row_y, height, width, site, blocked, centres[worst][0], centres[worst][1], search)
        if spot is None:
            raise EditError(f"no free rows near the cell at {centres[worst][0] / units:.1f} "
                            f"{centres[worst][1] / units:.1f} um")
        _, spot_x, index = spot
        place(f"spare_r{lines_total + hole:02d}c00", spot_x, index, (spot_x + width / 2, row_y[index] + height))
        skipped["holes"] += 1
    if not modules:
        raise EditError("no grid point took a module")

    # Write the clock pins, tie nets and components, from the end of the file up
    for index, pins in clock_pins.items():
        head = lines[index].index(" (")
        lines[index] = lines[index][:head] + " " + " ".join(pins) + lines[index][head:]
    _, net_end = section_range(lines, "NETS")
    lines[net_end:net_end] = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in nets.items()]
    recount(lines, "NETS", len(nets))
    _, end = section_range(lines, "COMPONENTS")
    lines[end:end] = components
    recount(lines, "COMPONENTS", len(components))
    record.insert(0, HEADER)
    return (f"{len(modules)} modules of {sum(len(row) for row in MODULE)} cells added to {design} "
            f"({len(components)} components, {len(nets)} tie nets, flops on {len(clock_pins)} clock leaves); "
            f"grid points left out: {skipped['blocked']} blocked, {skipped['empty']} with no cell within "
            f"{args.reach:.0f} um, {skipped['close']} beside a module; {skipped['holes']} modules added in holes")


# Broken spares

def spare_lines(lines):
    start, end = section_range(lines, "COMPONENTS")
    found = {}
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if match and match.group(2).startswith("spare_"):
            found[match.group(2)] = (index, match)
    return found


def drop_instances(lines, record, names):
    """Delete components, their pins on every net, the nets left empty, and their rows of the record"""
    names = set(names)
    start, end = section_range(lines, "COMPONENTS")
    kept = [line for line in lines[start + 1:end] if not (line.split()[:2] and line.split()[1] in names
                                                          and line.split()[0] == "-")]
    dropped = end - start - 1 - len(kept)
    lines[start + 1:end] = kept
    recount(lines, "COMPONENTS", -dropped)

    pin = re.compile(r" \( (" + "|".join(re.escape(name) for name in names) + r") \S+ \)")
    net_start, net_end = section_range(lines, "NETS")
    result = lines[:net_start + 1]
    removed = 0
    index = net_start + 1
    while index < net_end:
        line = lines[index]
        if line.startswith("    - ") and "( spare_" in line:
            line = pin.sub("", line)
            if not re.search(r"\( \S+ \S+ \)", line.split("+")[0]):
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                index += 1
                removed += 1
                continue
        result.append(line)
        index += 1
    lines[:] = result + lines[net_end:]
    recount(lines, "NETS", -removed)
    record[:] = [row for row in record if row.split("\t")[0] not in names]
    return dropped, removed


def edit_drop_area(lines, record, units, args):
    centres = {}
    for name, (_, match) in spare_lines(lines).items():
        module = name.rsplit("_", 1)[0]
        centres.setdefault(module, []).append((int(match.group(4)), int(match.group(5))))
    chosen = []
    for module, points in centres.items():
        x = sum(point[0] for point in points) / len(points) / units
        y = sum(point[1] for point in points) / len(points) / units
        if abs(x - args.x) + abs(y - args.y) <= args.radius:
            chosen.append(module)
    if not chosen:
        raise EditError(f"no module within {args.radius} um of {args.x} {args.y}")
    names = [name for name in spare_lines(lines) if name.rsplit("_", 1)[0] in chosen]
    dropped, nets = drop_instances(lines, record, names)
    shown = ", ".join(sorted(chosen)[:6]) + (" and more" if len(chosen) > 6 else "")
    return (f"{len(chosen)} modules within {args.radius:.0f} um of ({args.x:.1f}, {args.y:.1f}) deleted "
            f"({shown}; {dropped} cells, {nets} nets)")


def edit_drop_cell(lines, record, units, args):
    if args.instance not in spare_lines(lines):
        raise EditError(f"no spare {args.instance}")
    drop_instances(lines, record, [args.instance])
    return f"{args.instance} deleted with its pins and record row"


def edit_shift(lines, record, units, args):
    found = spare_lines(lines)
    if args.instance not in found:
        raise EditError(f"no spare {args.instance}")
    index, match = found[args.instance]
    x = int(match.group(4)) + round(args.dx * units)
    y = int(match.group(5)) + round(args.dy * units)
    head, _, _, _, _, middle, orient, tail = match.groups()
    lines[index] = f"{head}{x} {y}{middle}{orient}{tail}\n"
    return f"{args.instance} moved by {args.dx} {args.dy} um"


def edit_resize(lines, record, units, args):
    found = spare_lines(lines)
    if args.instance not in found:
        raise EditError(f"no spare {args.instance}")
    index, match = found[args.instance]
    lines[index] = lines[index].replace(f" {match.group(3)} ", f" {args.master} ", 1)
    return f"{args.instance} turned from {match.group(3)} to {args.master}"


def net_of_pin(lines, instance, pin):
    """Line that holds a pin's connection, which a long net writes on a line after its name"""
    start, end = section_range(lines, "NETS")
    connection = f" ( {instance} {pin} )"
    return next((index for index in range(start + 1, end) if connection in f" {lines[index].strip()} "), None), \
        connection


def net_name_at(lines, index):
    while not lines[index].startswith("    - "):
        index -= 1
    return lines[index].split()[1]


def edit_wire_pin(lines, record, units, args):
    source, connection = net_of_pin(lines, args.instance, args.pin)
    start, end = section_range(lines, "NETS")
    target = next((index for index in range(start + 1, end) if lines[index].startswith("    - ")
                   and "( spare_" not in lines[index] and "+ USE SIGNAL" in lines[index]), None)
    if target is None:
        raise EditError("no logic net")
    was = "no net"
    if source is not None:
        was = net_name_at(lines, source)
        lines[source] = f" {lines[source]}".replace(connection, "", 1)[1:]
    head = lines[target].index(" (")
    lines[target] = lines[target][:head] + connection + lines[target][head:]
    return f"{args.instance} {args.pin} moved from {was} to {lines[target].split()[1]}"


def edit_cut_pin(lines, record, units, args):
    source, connection = net_of_pin(lines, args.instance, args.pin)
    if source is None:
        raise EditError(f"{args.instance} {args.pin} is on no net")
    name = net_name_at(lines, source)
    lines[source] = f" {lines[source]}".replace(connection, "", 1)[1:]
    return f"{args.instance} {args.pin} taken off {name}"


def edit_garble(lines, record, units, args):
    found = spare_lines(lines)
    if args.instance not in found:
        raise EditError(f"no spare {args.instance}")
    index, _ = found[args.instance]
    lines[index] = lines[index].replace(" ;", " + SPARECELL 1 ;", 1)
    return f"unknown option added to {args.instance} at line {index + 1}"


# Another spare share

def net_members(lines):
    """Instances on every net, from its first line and the connection lines after it"""
    start, end = section_range(lines, "NETS")
    members = []
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            members.append(set())
            connections = line.split("+", 1)[0]
        elif line.startswith("      ( "):
            connections = line.split("+", 1)[0]
        else:
            continue
        members[-1].update(match.group(1) for match in CONNECTION.finditer(f" {connections}"))
    return members


def edit_area_share(lines, record, units, args):
    if not 0 < args.percent < 100:
        raise EditError("the share must lie between 0% and 100%")
    design = next((line.split()[1] for line in lines[:20] if line.startswith("DESIGN ")), None)
    start, end = section_range(lines, "COMPONENTS")
    placed = {}
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index].rstrip("\n"))
        if match:
            placed[match.group(2)] = (match.group(3), match.group(4), match.group(5), match.group(7))
    lef = views(design, {master for master, _, _, _ in placed.values()} | {PAD_MASTER})

    # Standard cells and their area, counted as the spare check counts them
    def size(master):
        width, height = lef.macros[master]["size"]
        return width * height

    standard = {name: size(master) for name, (master, _, _, _) in placed.items()
                if lef.macros[master]["class"].startswith("CORE") and lef.macros[master]["class"] != "CORE SPACER"
                and not PHYSICAL.match(master)}
    spare = sum(area for name, area in standard.items() if name.startswith("spare_"))
    if not spare:
        raise EditError("no spares to take a share")
    change = spare * 100 / args.percent - sum(standard.values())
    anchor = next((name for name in sorted(standard) if name.startswith("spare_")), None)

    # Lower the share with cells stacked on a spare, which no net reaches
    if change > 0:
        count = round(change / size(PAD_MASTER))
        _, x, y, orient = placed[anchor]
        lines[end:end] = [f"    - area_pad_{number} {PAD_MASTER} + PLACED ( {x} {y} ) {orient} ;\n"
                          for number in range(count)]
        recount(lines, "COMPONENTS", count)
        return f"{count} cells of {PAD_MASTER} added on {anchor}, for a share of {args.percent}%"

    # Raise it by deleting logic cells, largest first, apart from those on a net with a spare
    kept = set()
    for members in net_members(lines):
        if any(name.startswith("spare_") for name in members):
            kept |= members
    chosen = []
    removed = 0
    for name in sorted(standard, key=lambda name: (-standard[name], name)):
        if removed >= -change:
            break
        if name.startswith("spare_") or name in kept:
            continue
        chosen.append(name)
        removed += standard[name]
    if removed < -change:
        raise EditError(f"too few logic cells to reach a share of {args.percent}%")
    chosen = set(chosen)
    lines[start + 1:end] = [line for line in lines[start + 1:end]
                            if not (line.startswith("    - ") and line.split()[1] in chosen)]
    recount(lines, "COMPONENTS", -len(chosen))

    # Take their pins off the nets
    start, end = section_range(lines, "NETS")
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - ") or line.startswith("      ( "):
            head, plus, tail = line.partition(" +")
            kept_pins = CONNECTION.sub(lambda match: "" if match.group(1) in chosen else match.group(0), head)
            lines[index] = kept_pins + plus + tail
    return f"{len(chosen)} logic cells deleted with their pins, for a share of {args.percent}%"


EDITS = {"add": edit_add, "drop-area": edit_drop_area, "drop-cell": edit_drop_cell, "shift": edit_shift,
         "resize": edit_resize, "wire-pin": edit_wire_pin, "cut-pin": edit_cut_pin, "garble": edit_garble,
         "area-share": edit_area_share}


if __name__ == "__main__":
    sys.exit(main())
