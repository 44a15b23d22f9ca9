#!/usr/bin/env python3
# Spare cell check

import json
import os
import re
import sys
import time

import check_final
from check_final import Lef, ReadError, lef_files, placed_box, read_component, read_def, statements

REACH_LIMIT = 100.0
HISTOGRAM = (50.0, 75.0, 90.0, 100.0)
SHOWN = 5

# Spare share of each level's own standard-cell area, percent
# The tracker's strip, 250 um wide and 6.2 mm tall, holds cells along its whole height, so the
# 100 um reach and not the cell area sets its module count (about 136, 4.4%, at the least).
AREA_BOUNDS = {"lane": (1.0, 3.0), "tracker": (1.0, 7.0)}

# Function families of the spare masters, with the least count in a module
FAMILIES = (
    ("inv", re.compile(r"^sg13g2_inv_\d+$"), 2),
    ("nand2", re.compile(r"^sg13g2_nand2_\d+$"), 2),
    ("nor2", re.compile(r"^sg13g2_nor2_\d+$"), 2),
    ("xor2", re.compile(r"^sg13g2_xn?or2_\d+$"), 1),
    ("mux2", re.compile(r"^sg13g2_mux2_\d+$"), 1),
    ("buf", re.compile(r"^sg13g2_buf_\d+$"), 1),
    ("flop", re.compile(r"^sg13g2_sdfrbpq?_\d+$"), 1),
    ("tie", re.compile(r"^sg13g2_tie(lo|hi)$"), 1),
)
KINDS = [name for name, _, _ in FAMILIES]
REACH_KINDS = KINDS[:-1] + ["tielo", "tiehi"]
SPARE = re.compile(r"^spare_(r\d+c\d+)_([A-Za-z0-9]+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
OUTPUTS = {"Y", "X", "Q", "Q_N"}
TIE_OUTPUTS = {"L_LO", "L_HI"}
CLOCK_PIN = "CLK"
SPARES_HEADER = ["instance", "master", "x_um", "y_um", "orientation"]

# Orientations as the database names them, for a record written from it
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE",
                "MY90": "FE", "MXR90": "FW", "MX90": "FW"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def log(text):
    print(f"check_spares: {text}", flush=True)


# The shared DEF reader reports its progress through this module
check_final.log = log


class Report:
    def __init__(self):
        self.items = {}
        self.figures = {}

    def result(self, name, ok, detail, lines=()):
        self.items[name] = "PASS" if ok else "FAIL"
        log(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        for line in lines:
            log(f"  {line}")

    @property
    def faults(self):
        return sum(1 for state in self.items.values() if state == "FAIL")


def family(master):
    return next((name for name, pattern, _ in FAMILIES if pattern.match(master)), None)


def first(names):
    names = list(names)
    if not names:
        return "none"
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# Spares that a metal fix has used
def read_used(path, explicit):
    """Instance names of the used-spares list, with the faults found in reading it"""
    if not os.path.isfile(path):
        if explicit:
            return {}, [f"no used-spares list at {path}"]
        return None, []
    names = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 1:
                faults.append(f"line {number} holds {len(words)} words, not one instance name")
            elif words[0] in names:
                faults.append(f"line {number} names {words[0]} again (first on line {names[words[0]]})")
            else:
                names[words[0]] = number
    return names, faults


def check_used(report, path, names, faults, spares):
    if names is None:
        report.figures["used"] = {"list": None, "spares": 0, "modules": 0}
        report.result("used", True, f"no used spares listed (no file {path})")
        return set()
    strangers = [f"{name} (line {number})" for name, number in names.items() if name not in spares]
    if strangers:
        faults = faults + [f"not a spare in the DEF: {first(strangers)}"]
    used = {name for name in names if name in spares}
    modules = sorted({spares[name][1] for name in used if spares[name][1]})
    kinds = {}
    for name in used:
        kinds[spares[name][2]] = kinds.get(spares[name][2], 0) + 1
    report.figures["used"] = {"list": path, "spares": len(used), "modules": len(modules),
                              "kinds": kinds, "names": sorted(used)}
    report.result("used", not faults,
                  f"{len(used)} of {len(spares)} spares used by a fix, in {len(modules)} modules ({first(modules)}), "
                  f"listed in {path}" + (f"; {len(faults)} faults, first {faults[0]}" if faults else ""),
                  faults[1:SHOWN])
    return used


# Layout
def load_masters(lef, design, level):
    """Read the views of blocks and memories that the DEF places, and name the masters still unknown"""
    _, blocks, sram = lef_files(level)
    needed = {component["master"] for component in design.components.values()}
    for master in sorted(needed - set(lef.macros)):
        lef.read(blocks.get(master, os.path.join(sram, f"{master}.lef")))
    return sorted(needed - set(lef.macros))


def read_views(level, path):
    lef = Lef()
    files, _, _ = lef_files(level)
    for file in files:
        lef.read(file)
    log(f"{level} from {path}")
    design = read_def(path, lef)
    unknown = load_masters(lef, design, level)
    problems = list(design.problems)
    if unknown:
        problems.append(f"masters without a LEF view: {first(unknown)}")
    missing = {"COMPONENTS", "NETS"} - design.sections
    if missing:
        problems.append(f"missing sections: {', '.join(sorted(missing))}")
    if not design.ended:
        problems.append("no END DESIGN, so the file is cut short")
    if design.units is None:
        problems.append("no UNITS")
    if design.name and design.name != level:
        problems.append(f"design {design.name}, not {level}")
    readable = not (design.problems or unknown or missing or design.units is None)
    return lef, design, problems, readable


def standard_cells(lef, design):
    """Placed standard cells, less fill and decap, as name, master, box"""
    cells = []
    for name, component in design.components.items():
        master = lef.macros[component["master"]]
        if not master["class"].startswith("CORE") or master["class"] == "CORE SPACER":
            continue
        if PHYSICAL.match(component["master"]) or component["at"] is None:
            continue
        cells.append((name, component["master"], placed_box(component, master["size"])))
    return cells


def cell_area(lef, master):
    width, height = lef.macros[master]["size"]
    return width * height


# Reach
def check_reach(report, design, cells, modules, left_out):
    try:
        import numpy
    except ImportError:
        report.result("reach", False, f"NumPy is not installed for {sys.executable}")
        return

    units = design.units
    judged = [(name, box) for name, master, box in cells if not name.startswith("spare_")]
    points = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in judged],
                         dtype=float).reshape(-1, 2) / units
    names = sorted(modules)

    # Centres of the spares, grouped by module and kind
    groups = []
    centres = []
    starts = []
    for module_index, module in enumerate(names):
        for kind_index, kind in enumerate(KINDS):
            boxes = [box for _, box in modules[module].get(kind, [])]
            if not boxes:
                continue
            starts.append(len(centres))
            groups.append(module_index * len(KINDS) + kind_index)
            centres += [((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units) for box in boxes]
    log(f"judging the reach of {len(judged):,} cells to {len(names)} modules ({len(centres)} spare cells)")
    if not judged:
        report.result("reach", False, "no standard cells to judge")
        return
    if not centres:
        report.result("reach", False, f"{len(judged):,} cells and no spare cells to reach")
        return
    centres = numpy.array(centres)
    starts = numpy.array(starts)
    groups = numpy.array(groups)

    # Reach of each cell: over modules the least, over kinds the most, over cells of a kind the least
    reach = numpy.empty(len(points))
    nearest = numpy.empty(len(points), dtype=int)
    chunk = max(1, 4000000 // len(centres))
    for begin in range(0, len(points), chunk):
        block = points[begin:begin + chunk]
        distance = (numpy.abs(block[:, None, 0] - centres[None, :, 0]) +
                    numpy.abs(block[:, None, 1] - centres[None, :, 1]))
        kind_least = numpy.full((len(block), len(names) * len(KINDS)), numpy.inf)
        kind_least[:, groups] = numpy.minimum.reduceat(distance, starts, axis=1)
        module_reach = kind_least.reshape(len(block), len(names), len(KINDS)).max(axis=2)
        nearest[begin:begin + chunk] = module_reach.argmin(axis=1)
        reach[begin:begin + chunk] = module_reach.min(axis=1)

    worst = int(reach.argmax())
    over = int((reach > REACH_LIMIT).sum())
    edges = (0.0,) + HISTOGRAM
    counts = [int(((reach >= low) & (reach < high)).sum()) for low, high in zip(edges, edges[1:])]
    counts[-1] += int((reach == HISTOGRAM[-1]).sum())
    counts.append(over)
    labels = [f"{low:.0f}-{high:.0f}" for low, high in zip(edges, edges[1:])] + [f"over {REACH_LIMIT:.0f}"]
    worst_name = judged[worst][0]
    worst_x, worst_y = points[worst]
    worst_text = "no complete module" if numpy.isinf(reach[worst]) else f"{reach[worst]:.1f} um"
    report.figures["reach"] = {
        "cells_judged": len(judged), "modules": len(names),
        "worst_um": None if numpy.isinf(reach[worst]) else round(float(reach[worst]), 3),
        "worst_cell": worst_name, "worst_at_um": [round(float(worst_x), 3), round(float(worst_y), 3)],
        "worst_module": names[int(nearest[worst])], "over_limit": over,
        "histogram_um": dict(zip(labels, counts))}
    lines = ["reach histogram, um: " + ", ".join(f"{label} {count:,}" for label, count in zip(labels, counts))]
    if over:
        far = numpy.argsort(-reach)[:SHOWN]
        lines.append("farthest: " + ", ".join(
            f"{judged[index][0]} ({points[index][0]:.1f}, {points[index][1]:.1f})" for index in far))
    report.result("reach", over == 0,
                  f"{len(judged):,} cells judged against {len(names)} modules"
                  + (f" ({left_out} with a used cell left out)" if left_out else "")
                  + f", worst {worst_text} at {worst_name} "
                  f"({worst_x:.1f}, {worst_y:.1f} um, module {names[int(nearest[worst])]}), {over:,} over "
                  f"{REACH_LIMIT:.0f} um", lines)


def reach_kind(master, kind):
    return master.split("_", 1)[1] if kind == "tie" else kind


# Reach after a fix, kind by kind over the spares still unused
def check_kind_reach(report, design, cells, modules, spares, used, lost_path):
    try:
        import numpy
    except ImportError:
        report.result("reach", False, f"NumPy is not installed for {sys.executable}")
        return

    units = design.units
    judged = [(name, box) for name, master, box in cells if not name.startswith("spare_")]
    points = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in judged],
                         dtype=float).reshape(-1, 2) / units

    # Centres of the spares by kind, with the used ones marked
    centres = {kind: [] for kind in REACH_KINDS}
    taken = {kind: [] for kind in REACH_KINDS}
    for module in modules.values():
        for members in module.values():
            for name, box in members:
                kind = reach_kind(spares[name][0], spares[name][2])
                centres[kind].append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
                taken[kind].append(name in used)
    unused = sum(taken[kind].count(False) for kind in REACH_KINDS)
    log(f"judging the reach of {len(judged):,} cells kind by kind, to {unused} unused spares of "
        f"{unused + len(used)}")
    if not judged:
        report.result("reach", False, "no standard cells to judge")
        return

    # Nearest spare of each kind, with every spare and with the unused alone
    before = numpy.full((len(points), len(REACH_KINDS)), numpy.inf)
    after = numpy.full((len(points), len(REACH_KINDS)), numpy.inf)
    for column, kind in enumerate(REACH_KINDS):
        if not centres[kind]:
            continue
        spots = numpy.array(centres[kind])
        free = ~numpy.array(taken[kind])
        chunk = max(1, 4000000 // len(spots))
        for begin in range(0, len(points), chunk):
            block = points[begin:begin + chunk]
            distance = (numpy.abs(block[:, None, 0] - spots[None, :, 0]) +
                        numpy.abs(block[:, None, 1] - spots[None, :, 1]))
            before[begin:begin + chunk, column] = distance.min(axis=1)
            if free.any():
                after[begin:begin + chunk, column] = distance[:, free].min(axis=1)

    # Kinds lost by the fix, and kinds out of reach before it
    # A cell can lack the tie of one polarity while the module reach, which takes either, passes,
    # so a kind out of reach before any use is reported and not judged.
    lost = (before <= REACH_LIMIT) & (after > REACH_LIMIT)
    short = [(judged[index][0], REACH_KINDS[column], float(before[index, column]))
             for index, column in zip(*numpy.nonzero(before > REACH_LIMIT))]
    rows = sorted(((judged[index][0], REACH_KINDS[column], float(after[index, column]))
                   for index, column in zip(*numpy.nonzero(lost))), key=lambda row: (-row[2], row[0], row[1]))
    counts = lost.sum(axis=0)
    by_kind = {kind: int(count) for kind, count in zip(REACH_KINDS, counts) if count}
    lost_cells = int(lost.any(axis=1).sum())
    widest = after.max(axis=1)
    farthest = int(widest.argmax())

    def shown(distance):
        return "none left" if numpy.isinf(distance) else f"{distance:.1f} um"

    # Write the lost kinds, worst first
    try:
        os.makedirs(os.path.dirname(os.path.abspath(lost_path)), exist_ok=True)
        with open(lost_path, "w") as handle:
            handle.write("cell\tkind\tdistance_um\n")
            for cell, kind, distance in rows:
                handle.write(f"{cell}\t{kind}\t{'inf' if numpy.isinf(distance) else f'{distance:.3f}'}\n")
    except OSError as error:
        report.result("report", False, f"cannot write {lost_path}: {error}")

    report.figures["reach"] = {
        "judged_by": "kind", "cells_judged": len(judged), "kinds": REACH_KINDS, "spares_used": len(used),
        "spares_unused": unused, "lost": len(rows), "lost_cells": lost_cells, "lost_by_kind": by_kind,
        "worst_lost_um": None if not rows or numpy.isinf(rows[0][2]) else round(rows[0][2], 3),
        "worst_lost": list(rows[0][:2]) if rows else None,
        "short_before_use": [{"cell": cell, "kind": kind,
                              "distance_um": None if numpy.isinf(distance) else round(distance, 3)}
                             for cell, kind, distance in short],
        "widest_after_use_um": None if numpy.isinf(widest[farthest]) else round(float(widest[farthest]), 3),
        "widest_cell": judged[farthest][0], "lost_tsv": lost_path,
        "lost_list": [{"cell": cell, "kind": kind, "distance_um": None if numpy.isinf(distance) else round(distance, 3)}
                      for cell, kind, distance in rows]}
    detail = (f"{len(judged):,} cells judged kind by kind against {unused} unused spares ({len(used)} used), "
              f"{lost_cells:,} cells lost a kind within {REACH_LIMIT:.0f} um")
    if rows:
        detail += (f" ({len(rows):,} cell kinds: {', '.join(f'{kind} {count:,}' for kind, count in by_kind.items())}), "
                   f"worst {shown(rows[0][2])} at {rows[0][0]} ({rows[0][1]})")
    else:
        detail += (f", widest {shown(widest[farthest])} at {judged[farthest][0]} "
                   f"({REACH_KINDS[int(after[farthest].argmax())]})")
    lines = []
    if rows:
        lines.append("lost: " + ", ".join(f"{cell} {kind} {shown(distance)}" for cell, kind, distance in rows[:SHOWN]))
        lines.append(f"every lost kind in {lost_path}")
    if short:
        lines.append(f"not judged, over {REACH_LIMIT:.0f} um before any use: "
                     + first(f"{cell} {kind} {shown(distance)}" for cell, kind, distance in short))
    report.result("reach", not rows, detail, lines)


# Completeness, ties, outputs and clocks
def check_modules(report, modules, left_out):
    short = []
    for module in sorted(modules):
        counts = {kind: len(modules[module].get(kind, [])) for kind in KINDS}
        lacking = [f"{kind} {counts[kind]} of {least}" for kind, _, least in FAMILIES if counts[kind] < least]
        if lacking:
            short.append(f"{module} ({', '.join(lacking)})")
    report.figures["complete_modules"] = len(modules) - len(short)
    wanted = ", ".join(f"{least} {kind}" for kind, _, least in FAMILIES)
    report.result("modules", bool(modules) and not short,
                  f"{len(modules) - len(short)} of {len(modules)} modules complete (at least {wanted})"
                  + (f", {left_out} with a used cell left out" if left_out else "")
                  + (f"; short: {first(short)}" if short else ""))


def pin_nets(design, spares):
    """Net of every spare pin"""
    pins = {}
    for net in design.nets.values():
        if net.special:
            continue
        for instance, pin in net.connections:
            if instance in spares:
                pins[(instance, pin)] = net
    return pins


def check_ties(report, lef, spares, pins, used):
    faults = []
    checked = 0
    for name, (master, module, kind) in sorted(spares.items()):
        if kind == "tie" or kind is None or name in used:
            continue
        for pin, view in lef.macros[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND") or pin in OUTPUTS or pin == CLOCK_PIN:
                continue
            checked += 1
            net = pins.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} on no net")
                continue
            drivers = [(other, other_pin) for other, other_pin in net.connections if other_pin in TIE_OUTPUTS]
            own = [other for other, _ in drivers if spares.get(other, (None, None, None))[1] == module]
            strangers = [f"{other} {other_pin}" for other, other_pin in net.connections
                         if spares.get(other, (None, None, None))[1] != module]
            if len(drivers) != 1 or not own:
                faults.append(f"{name} {pin} on {net.name}, which no tie cell of {module} drives")
            elif strangers:
                faults.append(f"{name} {pin} on {net.name}, which also reaches {strangers[0]}")
    report.figures["tied_inputs"] = checked - len(faults)
    report.result("ties", checked > 0 and not faults,
                  f"{checked - len(faults)} of {checked} spare inputs on a tie net of their own module"
                  + (f", inputs of {len(used)} used spares left out" if used else "")
                  + (f"; faults: {first(faults)}" if faults else ""))


def check_outputs(report, lef, spares, pins, used):
    faults = []
    checked = 0
    for name, (master, module, kind) in sorted(spares.items()):
        if name in used:
            continue
        for pin in lef.macros[master]["pins"]:
            if pin not in OUTPUTS:
                continue
            checked += 1
            net = pins.get((name, pin))
            if net is not None and any(connection != (name, pin) for connection in net.connections):
                faults.append(f"{name} {pin} drives {net.name}")
    report.figures["open_outputs"] = checked - len(faults)
    report.result("outputs", checked > 0 and not faults,
                  f"{checked - len(faults)} of {checked} spare outputs unconnected"
                  + (f", outputs of {len(used)} used spares left out" if used else "")
                  + (f"; faults: {first(faults)}" if faults else ""))


def check_clocks(report, spares, pins):
    flops = sorted(name for name, (_, _, kind) in spares.items() if kind == "flop")
    nets = {}
    faults = []
    for name in flops:
        net = pins.get((name, CLOCK_PIN))
        others = [] if net is None else [(other, pin) for other, pin in net.connections
                                         if spares.get(other, (None, None, None))[2] != "flop"]
        if net is None or not others:
            faults.append(f"{name} {CLOCK_PIN} " + ("on no net" if net is None else f"on {net.name}, with no other pin"))
        else:
            nets[net.name] = nets.get(net.name, 0) + 1
    report.figures["clocked_flops"] = len(flops) - len(faults)
    report.figures["clock_nets"] = nets
    report.result("clocks", bool(flops) and not faults,
                  f"{len(flops) - len(faults)} of {len(flops)} spare flops with {CLOCK_PIN} connected"
                  + (f"; faults: {first(faults)}" if faults else "")
                  + f"; on {len(nets)} nets ({first(f'{net} {count}' for net, count in sorted(nets.items()))})")


# Held in place
def read_record(path):
    if not os.path.isfile(path):
        raise ReadError(f"no record of the inserted spares at {path}")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != SPARES_HEADER:
        raise ReadError(f"{path}: header is not '{' '.join(SPARES_HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReadError(f"{path} line {number}: {len(fields)} fields, not 5")
        name, master, x, y, orient = fields
        if name in rows:
            raise ReadError(f"{path} line {number}: {name} a second time")
        rows[name] = (master, float(x), float(y), ORIENTATIONS.get(orient, orient))
    return rows


def check_placement(report, design, spares, path):
    units = design.units
    try:
        record = read_record(path)
    except (ReadError, ValueError, OSError) as error:
        report.result("placement", False, str(error))
        return
    faults = {"missing from the DEF": [], "missing from the record": [], "master": [], "moved": [],
              "turned": [], "not FIXED": []}
    for name, (master, x, y, orient) in sorted(record.items()):
        component = design.components.get(name)
        if component is None:
            faults["missing from the DEF"].append(name)
            continue
        if component["master"] != master:
            faults["master"].append(f"{name} {master} to {component['master']}")
        if component["at"] is None:
            continue
        dx = component["at"][0] - x * units
        dy = component["at"][1] - y * units
        if abs(dx) >= 0.5 or abs(dy) >= 0.5:
            faults["moved"].append(f"{name} by {dx / units:+.3f} {dy / units:+.3f} um")
        if component["orient"] != orient:
            faults["turned"].append(f"{name} {orient} to {component['orient']}")
    for name in sorted(spares):
        if name not in record:
            faults["missing from the record"].append(name)
        if design.components[name]["status"] != "FIXED":
            faults["not FIXED"].append(f"{name} {design.components[name]['status']}")
    found = {kind: names for kind, names in faults.items() if names}
    report.figures["placement_faults"] = {kind: len(names) for kind, names in found.items()}
    report.result("placement", bool(record) and not found,
                  f"{len(record)} spares recorded at insertion, {len(spares)} in the DEF, "
                  + ("all FIXED with the recorded master, place and orientation" if not found else
                     "; ".join(f"{len(names)} {kind}" for kind, names in found.items())),
                  [f"{kind}: {first(names)}" for kind, names in found.items()])


# Area
def components_only(path, lef):
    """COMPONENTS of a DEF alone, without reading its wires"""
    design = check_final.Design()
    section = False
    for line, tokens in statements(path):
        if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
            design.units = int(tokens[3])
        elif tokens[0] == "COMPONENTS":
            section = True
        elif tokens == ["END", "COMPONENTS"]:
            return design
        elif section:
            try:
                read_component(design, tokens)
            except (ReadError, ValueError, IndexError) as error:
                raise ReadError(f"{path} line {line}: {error}")
    raise ReadError(f"{path} has no whole COMPONENTS section")


def areas(lef, design):
    standard = 0
    spare = 0
    for name, master, box in standard_cells(lef, design):
        size = cell_area(lef, master)
        standard += size
        if name.startswith("spare_"):
            spare += size
    units = design.units
    return standard / units ** 2, spare / units ** 2


def check_area(report, lef, design, level):
    standard, spare = areas(lef, design)
    percent = 100 * spare / standard if standard else 0.0
    low, high = AREA_BOUNDS[level]
    report.figures["area"] = {"spare_um2": round(spare, 3), "standard_um2": round(standard, 3),
                              "percent": round(percent, 4), "bound_percent": [low, high]}
    report.result("area", standard > 0 and low <= percent <= high,
                  f"{percent:.2f}% = spare cells {spare:,.1f} um2 / standard cells {standard:,.1f} um2 "
                  f"(spares included, fill and decap left out), bound {low:.0f}% to {high:.0f}%")
    if level != "tracker":
        return

    # Whole subsystem, for information
    lane_path = os.environ.get("LANE_DEF", os.path.join(ROOT, "build", "lane", "final", "lane.def"))
    try:
        log(f"reading the lane's cells from {lane_path}")
        if not os.path.isfile(lane_path):
            raise ReadError(f"no lane DEF at {lane_path}")
        lane = components_only(lane_path, lef)
        unknown = load_masters(lef, lane, "lane")
        if unknown:
            raise ReadError(f"lane masters without a LEF view: {first(unknown)}")
        lane_standard, lane_spare = areas(lef, lane)
    except (ReadError, OSError, KeyError, ValueError) as error:
        report.result("subsystem", False, f"the subsystem figure cannot be formed: {error}")
        return
    total_standard = standard + 4 * lane_standard
    total_spare = spare + 4 * lane_spare
    whole = 100 * total_spare / total_standard
    report.figures["subsystem_information"] = {"lane_def": lane_path, "lane_spare_um2": round(lane_spare, 3),
                                               "lane_standard_um2": round(lane_standard, 3),
                                               "percent": round(whole, 4)}
    log(f"information only, not judged: subsystem {whole:.2f}% = spare cells {total_spare:,.1f} um2 / standard "
        f"cells {total_standard:,.1f} um2, the tracker's own and four lanes of {lane_path} "
        f"(lane spares {lane_spare:,.1f} um2 of {lane_standard:,.1f} um2)")


# Trial of a metal fix
def centre(component, lef, units):
    box = placed_box(component, lef.macros[component["master"]]["size"])
    return (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units


def pick_trial(level, path, registers, used_path):
    """Write the spare multiplexers that a fix of the registers takes, nearest pair first, as a used list"""
    lef = Lef()
    files, _, _ = lef_files(level)
    for file in files:
        lef.read(file)
    log(f"trial: reading the components of {path}")
    design = components_only(path, lef)
    unknown = load_masters(lef, design, level)
    if unknown:
        raise ReadError(f"masters without a LEF view: {first(unknown)}")
    placed = {name.replace("\\", ""): component for name, component in design.components.items()
              if component["at"] is not None}

    # Find each register by its RTL name, with or without the suffix that synthesis adds
    faults = []
    places = []
    for register in registers:
        found = [name for name in placed if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            faults.append(f"{register} matches {len(found)} placed cells ({first(found)})")
            continue
        places.append((register, centre(placed[found[0]], lef, design.units)))
    muxes = [(name, centre(component, lef, design.units)) for name, component in sorted(placed.items())
             if name.startswith("spare_") and family(component["master"]) == "mux2"]
    if len(muxes) < len(registers):
        faults.append(f"{len(muxes)} spare multiplexers for {len(registers)} registers")
    if faults:
        for fault in faults:
            log(f"trial: {fault}")
        log(f"FAIL trial, {len(faults)} faults")
        return 1

    # Pair registers and multiplexers nearest first, by the reach's own distance
    pairs = sorted((abs(mx - rx) + abs(my - ry), register, mux)
                   for register, (rx, ry) in places for mux, (mx, my) in muxes)
    chosen = {}
    taken = set()
    for distance, register, mux in pairs:
        if register not in chosen and mux not in taken:
            chosen[register] = (mux, distance)
            taken.add(mux)
    os.makedirs(os.path.dirname(os.path.abspath(used_path)), exist_ok=True)
    with open(used_path, "w") as handle:
        handle.write(f"# Spare multiplexers nearest the registers of a trial fix, on {path}\n")
        for register in registers:
            mux, distance = chosen[register]
            handle.write(f"{mux}  # {register}, {distance:.1f} um\n")
            log(f"trial: {register} takes {mux} at {distance:.1f} um")
    farthest = max(distance for _, distance in chosen.values())
    log(f"trial: {len(chosen)} of {len(muxes)} spare multiplexers used, farthest {farthest:.1f} um, "
        f"listed in {used_path}")
    return 0


def main():
    start = time.time()
    level = os.environ.get("LEVEL", "")
    if level not in ("lane", "tracker"):
        log("LEVEL must be lane or tracker")
        log("FAIL unknown level, 1 faults")
        return 1
    path = os.environ.get("DEF", os.path.join(ROOT, "build", level, "final", f"{level}.def"))
    if os.environ.get("TRIAL_REGISTERS"):
        try:
            return pick_trial(level, path, os.environ["TRIAL_REGISTERS"].split(),
                              os.environ.get("TRIAL_USED") or os.path.join(ROOT, "build", level, "trial.used_spares"))
        except (ReadError, OSError) as error:
            log(f"trial: {type(error).__name__}: {error}")
            log("FAIL trial, 1 faults")
            return 1
    record = os.environ.get("SPARES", os.path.join(ROOT, "build", level, "reports", "spares.tsv"))
    output = os.environ.get("REPORT", "")
    used_path = os.environ.get("USED_SPARES") or os.path.join(ROOT, "signoff", f"{level}.used_spares")
    lost_path = os.environ.get("REACH_LOST") or (
        f"{os.path.splitext(output)[0]}_reach_lost.tsv" if output
        else os.path.join(ROOT, "build", level, "reports", "spare_reach_lost.tsv"))
    report = Report()
    try:
        lef, design, problems, readable = read_views(level, path)

        # Spares by module and kind
        spares = {}
        modules = {}
        strange = []
        for name, component in design.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            kind = family(component["master"])
            spares[name] = (component["master"], match.group(1) if match else None, kind)
            if not match or kind is None or component["at"] is None or component["master"] not in lef.macros:
                strange.append(f"{name} {component['master']}" + ("" if component["at"] else " not placed"))
                continue
            box = placed_box(component, lef.macros[component["master"]]["size"])
            modules.setdefault(match.group(1), {}).setdefault(kind, []).append((name, box))
        if not spares:
            problems.append("no spare cells (spare_*) in the DEF")
        if strange:
            problems.append(f"spares outside the module naming, the families or not placed: {first(strange)}")
        report.result("read", not problems,
                      f"{len(design.components):,} components, {len(design.nets):,} nets, {len(spares)} spare "
                      f"cells in {len(modules)} modules, in {time.time() - start:.0f} s"
                      + (f"; {len(problems)} problems, first {problems[0]}" if problems else ""),
                      problems[1:SHOWN])
        report.figures.update({"spare_cells": len(spares), "modules": len(modules)})

        # Spares that a fix has used, and the modules still free of them
        try:
            names, faults = read_used(used_path, bool(os.environ.get("USED_SPARES")))
        except (OSError, UnicodeDecodeError) as error:
            names, faults = {}, [f"cannot read {used_path}: {error}"]
        used = check_used(report, used_path, names, faults, spares)
        used_modules = {spares[name][1] for name in used}
        free = {module: cells for module, cells in modules.items() if module not in used_modules}
        left_out = len(modules) - len(free)

        if readable:
            cells = standard_cells(lef, design)
            if used:
                check_kind_reach(report, design, cells, modules, spares, used, lost_path)
            else:
                check_reach(report, design, cells, free, left_out)
            check_modules(report, free, left_out)
            pins = pin_nets(design, spares)
            check_ties(report, lef, spares, pins, used)
            check_outputs(report, lef, spares, pins, used)
            check_clocks(report, spares, pins)
            check_placement(report, design, spares, record)
            check_area(report, lef, design, level)
    except (ReadError, OSError) as error:
        report.result("run" if report.items else "read", False, f"{type(error).__name__}: {error}")
    except Exception as error:
        report.result("run", False, f"stopped by {type(error).__name__}: {error}")

    # Take the misses that the pending list names as open, and fail a row under which nothing fails
    listed = listed_misses(report, level)

    if output:
        try:
            with open(output, "w") as handle:
                json.dump({"level": level, "def": path, "spares": record, "used_spares": used_path,
                           "items": report.items, "faults": report.faults, "listed": listed, "figures": report.figures,
                           "result": "FAIL" if report.faults else ("OPEN" if listed else "PASS")}, handle, indent=1)
            log(f"report {output}")
        except OSError as error:
            report.result("report", False, f"cannot write {output}: {error}")
    passed = sum(1 for state in report.items.values() if state == "PASS")
    log(f"{passed} passed, {report.faults} failed, {len(listed)} open in {time.time() - start:.0f} s")
    if report.faults or not report.items:
        log(f"FAIL {level}, {max(report.faults, 1)} faults")
        return 1
    if listed:
        log(f"OPEN {level}, {len(listed)} listed misses ({', '.join(listed)}), not signed off")
        return 0
    log(f"PASS {level}")
    return 0


def listed_misses(report, level):
    """Failed items that signoff/pending lists under LEVEL-spare-ITEM, which stay open"""
    path = os.environ.get("PENDING", os.path.join(ROOT, "signoff", "pending"))
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except OSError as error:
        report.result("pending", False, f"cannot read the pending list {path}: {error}")
        return []
    listed = []
    for item, state in list(report.items.items()):
        key = f"{level}-spare-{item}"
        if key not in rows:
            continue
        if state == "PASS":
            report.result("pending", False, f"{key} is listed in {path}, but {item} passes: remove the row")
            continue
        report.items[item] = "OPEN"
        listed.append(key)
        log(f"OPEN {item:<12} listed in {path} as {key}: {rows[key]}")
    return listed


if __name__ == "__main__":
    sys.exit(main())
