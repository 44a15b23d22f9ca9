#!/usr/bin/env python3
# Final layout targets check

import os
import sys
import time

SIGNAL_TOP = "Metal5"
LANE_UTILIZATION = 52
LANE_UTILIZATION_TOLERANCE = 0.5
LANE_CHANNEL_MAX = 30.0
STRIP_GAP = 20.0
OUTLINE_RATIO = 3.0
OUTLINE_TOLERANCE = 0.05
LANE_ORIENTATION = "N"
LANE_GRID_TOP = "TopMetal1"
TRACKER_STRIP_LAYER = "TopMetal1"
TRACKER_DIE_LAYER = "TopMetal2"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ReadError(Exception):
    pass


def log(text):
    print(f"check_final: {text}", flush=True)


# LEF views

class Lef:
    def __init__(self):
        self.units = 1000
        self.routing = []
        self.cuts = []
        self.stack = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise ReadError(f"no LEF at {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif keyword == "VIA" and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif keyword == "MACRO" and len(words) == 2:
                index = self.read_macro(lines, index, words[1], path)
            elif keyword == "SITE" and len(words) == 2:
                index = self.read_macro(lines, index, words[1], path)

    def read_layer(self, lines, index, name):
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if words[:2] == ["END", name]:
                return index
            if words and words[0] == "TYPE":
                kind = words[1].rstrip(";")
                if kind in ("ROUTING", "CUT") and name not in self.stack:
                    self.stack.append(name)
                    (self.routing if kind == "ROUTING" else self.cuts).append(name)
        return index

    def read_via(self, lines, index, name):
        layers = []
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layers.append(words[1].rstrip(";"))
        self.vias[name] = layers
        return index

    def read_macro(self, lines, index, name, path):
        macro = {"class": "", "size": None, "pins": {}, "lef": path}
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * self.units), round(float(words[3]) * self.units))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [round(float(word) * self.units) for word in words[1:5]]
                macro["pins"][pin]["rects"].append((layer, numbers))
        self.macros[name] = macro
        return index

    def order(self, layer):
        return self.stack.index(layer) if layer in self.stack else None


# DEF reader

def statements(path):
    with open(path) as handle:
        tokens = []
        start = 0
        for number, line in enumerate(handle, 1):
            if '"' in line:
                words = quoted_split(line)
            else:
                words = line.split()
            for word in words:
                if not tokens:
                    start = number
                if word == ";":
                    yield start, tokens
                    tokens = []
                elif word.endswith(";") and not word.startswith('"'):
                    raise ReadError(f"line {number}: no space before ';' in {word}")
                else:
                    tokens.append(word)
            if tokens and (tokens[0] == "END" and len(tokens) == 2 or tokens == ["PROPERTYDEFINITIONS"]):
                yield start, tokens
                tokens = []
        if tokens:
            yield start, tokens


def quoted_split(line):
    words = []
    current = ""
    inside = False
    for char in line:
        if char == '"':
            inside = not inside
            current += char
        elif char.isspace() and not inside:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


class Design:
    def __init__(self):
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.sections = set()
        self.ended = False
        self.problems = []


class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.use = "SIGNAL"
        self.connections = []
        self.lengths = {}
        self.vias = {}
        self.wires = []
        self.via_points = []
        self.rects = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")

    def wired(self):
        return bool(self.lengths or self.vias or self.rects)


SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS", "FILLS", "SCANCHAINS",
           "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}
HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}


def read_def(path, lef):
    if not os.path.isfile(path):
        raise ReadError(f"no DEF at {path}")
    design = Design()
    design.lef_vias = lef.vias
    section = None
    count = 0
    found = 0
    for line, tokens in statements(path):
        try:
            keyword = tokens[0]
            if section is None:
                if keyword == "END" and tokens[1:] == ["DESIGN"]:
                    design.ended = True
                elif design.ended:
                    raise ReadError("statement after END DESIGN")
                elif keyword in HEADERS:
                    pass
                elif keyword == "DESIGN":
                    design.name = tokens[1]
                elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    design.units = int(tokens[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in tokens[1:] if word not in ("(", ")")]
                    if len(numbers) != 4:
                        raise ReadError("DIEAREA is not a rectangle")
                    design.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                elif keyword == "ROW":
                    design.rows.append(read_row(tokens))
                elif keyword in SKIPPED or keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = keyword
                    count = int(tokens[1]) if len(tokens) > 1 else None
                    found = 0
                    design.sections.add(section)
                    log(f"reading {section.lower()} at line {line}")
                else:
                    raise ReadError(f"unknown statement {keyword}")
                continue
            if keyword == "END":
                closed, section = section, None
                if tokens[1:] != [closed]:
                    raise ReadError(f"END {' '.join(tokens[1:])} inside {closed}")
                if count is not None and found != count:
                    raise ReadError(f"{closed} declares {count} items and holds {found}")
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if keyword != "-":
                raise ReadError(f"{section} item without '-'")
            found += 1
            if section == "VIAS":
                read_via(design, tokens)
            elif section == "COMPONENTS":
                read_component(design, tokens)
            elif section == "PINS":
                read_pin(design, tokens)
            elif section in ("SPECIALNETS", "NETS"):
                read_net(design, tokens, section == "SPECIALNETS")
        except (ReadError, ValueError, IndexError, KeyError) as error:
            design.problems.append(f"line {line}: {error if str(error) else type(error).__name__}"
                                   f" in '{' '.join(tokens[:8])}'")
            if len(design.problems) >= 20:
                break
    if section is not None:
        design.problems.append(f"{section} has no END")
    return design


def read_row(tokens):
    x, y = int(tokens[3]), int(tokens[4])
    columns, lines = int(tokens[7]), int(tokens[9])
    step_x, step_y = (int(tokens[11]), int(tokens[12])) if len(tokens) > 12 else (0, 0)
    return {"site": tokens[2], "x": x, "y": y, "columns": columns, "lines": lines, "step_x": step_x,
            "step_y": step_y}


def read_via(design, tokens):
    name = tokens[1]
    layers = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "LAYERS":
            layers = tokens[index + 2:index + 5]
            index += 5
        elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            if tokens[index + 2] not in layers:
                layers.append(tokens[index + 2])
            index += 3
        else:
            index += 1
    if not layers:
        raise ReadError(f"via {name} names no layers")
    design.vias[name] = layers


def read_point(tokens, index, last):
    if tokens[index] != "(":
        raise ReadError(f"point expected at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ReadError("point with a wrong number of values")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def read_component(design, tokens):
    name, master = tokens[1], tokens[2]
    component = {"master": master, "status": None, "at": None, "orient": None, "source": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"component option expected at '{tokens[index]}'")
        option = tokens[index + 1]
        index += 2
        if option in ("PLACED", "FIXED", "COVER"):
            component["status"] = option
            component["at"], index = read_point(tokens, index, (0, 0))
            component["orient"] = tokens[index]
            index += 1
        elif option == "UNPLACED":
            component["status"] = option
        elif option in ("SOURCE", "WEIGHT", "EEQMASTER"):
            component[option.lower()] = tokens[index]
            index += 1
        elif option == "REGION":
            if tokens[index] == "(":
                index = tokens.index(")", tokens.index(")", index) + 1) + 1
            else:
                index += 1
        elif option == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif option == "ROUTEHALO":
            index += 3
        elif option == "MASKSHIFT":
            index += 1
        elif option == "PROPERTY":
            index += 2
        else:
            raise ReadError(f"unknown component option {option}")
    design.components[name] = component


def read_pin(design, tokens):
    name = tokens[1]
    pin = {"net": None, "use": "SIGNAL", "layers": set(), "special": False}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"pin option expected at '{tokens[index]}'")
        option = tokens[index + 1]
        index += 2
        if option == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif option == "SPECIAL":
            pin["special"] = True
        elif option in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if option == "USE":
                pin["use"] = tokens[index]
            index += 1
        elif option == "PORT":
            pass
        elif option == "LAYER":
            pin["layers"].add(tokens[index])
            index += 1
            while tokens[index] != "(":
                index += 2
            _, index = read_point(tokens, index, (0, 0))
            _, index = read_point(tokens, index, (0, 0))
        elif option == "POLYGON":
            pin["layers"].add(tokens[index])
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif option == "VIA":
            index += 1
            _, index = read_point(tokens, index, (0, 0))
        elif option in ("PLACED", "FIXED", "COVER"):
            _, index = read_point(tokens, index, (0, 0))
            index += 1
        elif option in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINDIFFAREA",
                        "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                        "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"):
            index += 1
            if index < len(tokens) and tokens[index] == "LAYER":
                index += 2
        elif option in ("ANTENNAMODEL",):
            index += 1
        else:
            raise ReadError(f"unknown pin option {option}")
    design.pins[name] = pin


ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def read_net(design, tokens, special):
    net = Net(tokens[1], special)
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        inside = tokens[index + 1:close]
        if len(inside) < 2:
            raise ReadError("short connection")
        net.connections.append((inside[0], inside[1]))
        index = close + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"net option expected at '{tokens[index]}'")
        option = tokens[index + 1]
        index += 2
        if option in ROUTE_STATUS:
            if option == "SHIELD":
                index += 1
            index = read_routing(design, net, tokens, index, special)
        elif option == "USE":
            net.use = tokens[index]
            index += 1
        elif option in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "XTALK", "ORIGINAL", "VOLTAGE",
                        "FREQUENCY", "ESTCAP", "SHIELDNET", "FIXEDBUMP"):
            index += 0 if option == "FIXEDBUMP" else 1
        elif option == "PROPERTY":
            index += 2
        elif option == "WIDTH":
            index += 2
        elif option == "RECT" and special:
            layer = tokens[index]
            first, index = read_point(tokens, index + 1, (0, 0))
            second, index = read_point(tokens, index, first)
            net.rects.append((layer, box_of(first, second, 0)))
        elif option == "POLYGON" and special:
            layer = tokens[index]
            index += 1
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, points[-1] if points else (0, 0))
                points.append(point)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            net.rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            raise ReadError(f"unknown net option {option}")
    design.nets[net.name] = net


def box_of(first, second, width):
    half = width // 2
    x0, x1 = sorted((first[0], second[0]))
    y0, y1 = sorted((first[1], second[1]))
    if y0 == y1:
        return (x0, y0 - half, x1, y1 + half)
    if x0 == x1:
        return (x0 - half, y0, x1 + half, y1)
    return (x0, y0, x1, y1)


def read_routing(design, net, tokens, index, special):
    # One path per NEW, up to the next net option or the end
    while True:
        layer = tokens[index]
        index += 1
        width = 0
        if special:
            width = int(tokens[index])
            index += 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "+"):
            if tokens[index] == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                point, index = read_point(tokens, index, last or (0, 0))
                if last is not None:
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    net.lengths[layer] = net.lengths.get(layer, 0) + length
                    if special or net.supply:
                        net.wires.append((layer, width, box_of(last, point, width)))
                last = point
            elif word in ("NEW", "+"):
                break
            elif word == "RECT":
                # Patch of four offsets around the last point
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ReadError("patch without a point or four offsets")
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
                net.rects.append((layer, (last[0] + offsets[0], last[1] + offsets[1],
                                          last[0] + offsets[2], last[1] + offsets[3])))
                index += 7
            elif word == "VIRTUAL":
                last, index = read_point(tokens, index + 1, last or (0, 0))
            elif word == "MASK":
                index += 2
            elif word == "DO":
                # Via array of n by m
                name, point = net.via_points[-1][:2]
                columns, lines = int(tokens[index + 1]), int(tokens[index + 3])
                step = (int(tokens[index + 5]), int(tokens[index + 6]))
                net.vias[name] = net.vias.get(name, 0) + columns * lines - 1
                for column in range(columns):
                    for row in range(lines):
                        if column or row:
                            net.via_points.append((name, (point[0] + column * step[0], point[1] + row * step[1])))
                index += 7
            else:
                if word not in design.vias and word not in design.lef_vias:
                    raise ReadError(f"unknown via or keyword {word}")
                if last is None:
                    raise ReadError(f"via {word} without a point")
                net.vias[word] = net.vias.get(word, 0) + 1
                net.via_points.append((word, last))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# Geometry

def placed_box(component, size):
    x, y = component["at"]
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(rect, component, size):
    # LEF rectangle of a master, moved to where the component stands
    x, y = component["at"]
    width, height = size
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    else:
        raise ReadError(f"orientation {orient} not handled for pin shapes")
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def clip(box, bounds):
    clipped = (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


# Checks

class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def result(self, name, ok, detail):
        self.checks += 1
        self.failures += 0 if ok else 1
        print(f"check_final: {'PASS' if ok else 'FAIL'} {name:<16} {detail}", flush=True)


def um(value, units):
    return value / units


def layer_table(lengths, units):
    return ", ".join(f"{layer} {um(length, units):,.0f}" for layer, length in lengths) or "none"


def via_layers(lef, design, name):
    return design.vias.get(name) or lef.vias.get(name) or []


def check_signals(report, lef, design):
    units = design.units
    top = lef.order(SIGNAL_TOP)
    lengths = {}
    cuts = {}
    high = []
    unrouted = []
    routed = 0
    signals = [net for net in design.nets.values() if not net.supply]
    for net in signals:
        for layer, length in net.lengths.items():
            lengths[layer] = lengths.get(layer, 0) + length
            if lef.order(layer) is None or lef.order(layer) > top:
                high.append(f"{net.name} wire on {layer}")
        for layer, _ in net.rects:
            if lef.order(layer) is None or lef.order(layer) > top:
                high.append(f"{net.name} patch on {layer}")
        for name, number in net.vias.items():
            layers = via_layers(lef, design, name)
            cut = next((layer for layer in layers if layer in lef.cuts), name)
            cuts[cut] = cuts.get(cut, 0) + number
            if not layers or any(lef.order(layer) is None or lef.order(layer) > top for layer in layers):
                high.append(f"{net.name} via {name}")
        if net.wired():
            routed += 1
        elif len(net.connections) >= 2:
            unrouted.append(net.name)
    ordered = sorted(lengths.items(), key=lambda item: lef.order(item[0]) if lef.order(item[0]) is not None else 99)
    total = sum(lengths.values())
    vias = ", ".join(f"{cut} {number:,}" for cut, number in
                     sorted(cuts.items(), key=lambda item: lef.order(item[0]) or 99)) or "none"
    report.result("signal layers", not high and total > 0,
                  f"{len(signals):,} signal nets, wire um by layer: {layer_table(ordered, units)} "
                  f"(total {um(total, units):,.0f}); vias: {vias}; {len(high)} above {SIGNAL_TOP}"
                  + (f", first {high[0]}" if high else "") + ("" if total else ", and no signal wires at all"))
    report.result("signal routing", not unrouted and routed > 0,
                  f"{routed:,} nets wired, {len(unrouted):,} nets of two or more pins without wires"
                  + (f", first {unrouted[0]}" if unrouted else ""))


def supply_figures(lef, design, nets):
    lengths = {}
    cuts = {}
    for net in nets:
        for layer, length in net.lengths.items():
            lengths[layer] = lengths.get(layer, 0) + length
        for name, number in net.vias.items():
            for layer in via_layers(lef, design, name):
                if layer in lef.cuts:
                    cuts[layer] = cuts.get(layer, 0) + number
    ordered = sorted(lengths.items(), key=lambda item: lef.order(item[0]) if lef.order(item[0]) is not None else 99)
    vias = ", ".join(f"{cut} {number:,}" for cut, number in sorted(cuts.items(), key=lambda item: lef.order(item[0])))
    return ordered, vias or "none"


def supply_layers_used(lef, design, net):
    used = {layer for layer, width, box in net.wires}
    used |= {layer for layer, box in net.rects}
    for name in net.vias:
        used |= set(via_layers(lef, design, name))
    return used


def check_lane(report, lef, design):
    units = design.units
    supplies = [net for net in design.nets.values() if net.supply]

    # Utilization
    core = row_box(design)
    cells = 0
    counted = 0
    spacers = 0
    left_out = 0
    unplaced = []
    macros = []
    spacer_names = set()
    for name, component in design.components.items():
        master = lef.macros[component["master"]]
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(name)
            continue
        box = placed_box(component, master["size"])
        if master["class"].startswith("BLOCK"):
            macros.append((name, box))
        elif master["class"] == "CORE SPACER":
            spacers += area(box)
            left_out += 1
            spacer_names.add(component["master"])
        else:
            cells += area(box)
            counted += 1
    macro_area = sum(area(clip(box, core)) for _, box in macros if clip(box, core))
    free = area(core) - macro_area
    # Compare in whole database units, so that a rounded percentage cannot hide a miss of a few um2.
    low = round(10 * (LANE_UTILIZATION - LANE_UTILIZATION_TOLERANCE))
    high = round(10 * (LANE_UTILIZATION + LANE_UTILIZATION_TOLERANCE))
    ok = not unplaced and free > 0 and low * free <= 1000 * cells <= high * free
    report.result("utilization", ok,
                  f"{100 * cells / free:.2f}% = {counted:,} cells {cells / units ** 2:,.0f} um2 / (core "
                  f"{um(core[2] - core[0], units):.2f} x {um(core[3] - core[1], units):.2f} um less "
                  f"{len(macros)} macros {macro_area / units ** 2:,.0f} um2), target {LANE_UTILIZATION}% within "
                  f"{LANE_UTILIZATION_TOLERANCE} points; "
                  f"{left_out:,} fill and decap cells {spacers / units ** 2:,.0f} um2 left out "
                  f"({', '.join(sorted(spacer_names)) or 'none'})"
                  + (f"; {len(unplaced)} cells not placed, first {unplaced[0]}" if unplaced else ""))

    check_signals(report, lef, design)

    # Supply layers
    allowed = set(lef.stack[:lef.order(LANE_GRID_TOP) + 1])
    faults = []
    for net in supplies:
        used = supply_layers_used(lef, design, net)
        faults += [f"{net.name} on {layer}" for layer in sorted(used - allowed)]
        if not any(layer == LANE_GRID_TOP and width > 0 for layer, width, box in net.wires):
            faults.append(f"{net.name} has no {LANE_GRID_TOP} stripe")
        for layer in ("Metal1", SIGNAL_TOP):
            if not any(wire[0] == layer and wire[1] > 0 for wire in net.wires):
                faults.append(f"{net.name} has no {layer} wire")
    if not supplies:
        faults.append("no supply nets")
    lengths, vias = supply_figures(lef, design, supplies)
    report.result("supply layers", not faults,
                  f"{' and '.join(net.name for net in supplies)}, special wire um by layer: "
                  f"{layer_table(lengths, units)}; vias: {vias}; {len(faults)} faults"
                  + (f", first {faults[0]}" if faults else ""))

    # Supply pins
    pins = [(name, pin) for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    wrong = [f"{name} on {', '.join(sorted(pin['layers'] - {LANE_GRID_TOP}))}" for name, pin in pins
             if pin["layers"] != {LANE_GRID_TOP}]
    report.result("supply pins", bool(pins) and not wrong,
                  f"{len(pins)} supply pins, layers {', '.join(sorted(set().union(*[p['layers'] for _, p in pins])))}"
                  f", wanted {LANE_GRID_TOP} only" + (f", first fault {wrong[0]}" if wrong else ""))

    # Straps across the memories
    missing = []
    counts = []
    for name, box in sorted(macros):
        for net in supplies:
            joins = sum(1 for via, point in net.via_points
                        if {"Metal4", SIGNAL_TOP} <= set(via_layers(lef, design, via)) and inside(point, box))
            counts.append(joins)
            if not joins:
                missing.append(f"{net.name} over {name}")
    report.result("memory straps", bool(macros) and not missing,
                  f"{len(macros)} macros, Metal4 to {SIGNAL_TOP} vias of each supply over each: "
                  f"{min(counts) if counts else 0} to {max(counts) if counts else 0}"
                  + (f", none for {missing[0]}" if missing else ""))


def row_box(design):
    if not design.rows:
        raise ReadError("no rows")
    boxes = []
    for row in design.rows:
        x1 = row["x"] + max(row["columns"] - 1, 0) * row["step_x"] + row["site_width"]
        y1 = row["y"] + max(row["lines"] - 1, 0) * row["step_y"] + row["site_height"]
        boxes.append((row["x"], row["y"], x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_tracker(report, lef, design):
    units = design.units
    die = design.die
    supplies = [net for net in design.nets.values() if net.supply]

    # Lanes
    lanes = []
    for name, component in design.components.items():
        if component["master"] == "lane":
            lanes.append((name, component, placed_box(component, lef.macros["lane"]["size"])))
    lanes.sort()
    orientations = [f"{name} {component['orient']}" for name, component, _ in lanes]
    report.result("orientation", len(lanes) == 4 and all(c["orient"] == LANE_ORIENTATION for _, c, _ in lanes),
                  f"{len(lanes)} lanes: {', '.join(orientations) or 'none'}, wanted {LANE_ORIENTATION} (R0)")

    channels = []
    for (_, _, upper), (_, _, lower) in zip(lanes, lanes[1:]):
        channels.append(um(upper[1] - lower[3], units))
    ok = len(lanes) == 4 and all(0 <= channel <= LANE_CHANNEL_MAX for channel in channels)
    report.result("channels", ok,
                  f"lane 0 north to lane 3 south: {', '.join(f'{channel:.2f}' for channel in channels) or 'none'} um, "
                  f"bound 0 to {LANE_CHANNEL_MAX:.0f} um")

    # Strip gap
    # Only cells beside the lane stack count. The rows above lane 0 and below lane 3 hold the tone
    # ports' buffers, across the whole width of the die.
    lane_west = min((box[0] for _, _, box in lanes), default=die[2])
    stack_south = min((box[1] for _, _, box in lanes), default=die[1])
    stack_north = max((box[3] for _, _, box in lanes), default=die[3])
    strip_east = None
    for name, component in design.components.items():
        master = lef.macros[component["master"]]
        if master["class"].startswith("BLOCK") or master["class"] == "CORE SPACER" or component["at"] is None:
            continue
        box = placed_box(component, master["size"])
        if box[3] <= stack_south or box[1] >= stack_north:
            continue
        if strip_east is None or box[2] > strip_east[0]:
            strip_east = (box[2], name)
    site = min((row["site_width"] for row in design.rows), default=0)
    if strip_east is None or not lanes:
        report.result("strip gap", False, "no cells or no lanes")
    else:
        gap = um(lane_west - strip_east[0], units)
        bound = STRIP_GAP - um(site, units)
        report.result("strip gap", gap >= bound,
                      f"{gap:.2f} um from the strip's easternmost cell ({strip_east[1]}, at "
                      f"{um(strip_east[0], units):.2f} um) to the lanes at {um(lane_west, units):.2f} um, "
                      f"bound {bound:.2f} um ({STRIP_GAP:.0f} um less one site)")

    # Outline
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    low, high = OUTLINE_RATIO * (1 - OUTLINE_TOLERANCE), OUTLINE_RATIO * (1 + OUTLINE_TOLERANCE)
    report.result("outline", low <= ratio <= high,
                  f"die {um(die[2] - die[0], units):.2f} x {um(die[3] - die[1], units):.2f} um, height over width "
                  f"{ratio:.3f}, bound {low:.2f} to {high:.2f}")

    check_signals(report, lef, design)

    # Supply layers
    lane_boxes = [box for _, _, box in lanes]
    faults = []
    for net in supplies:
        stripes = 0
        for layer, width, box in net.wires:
            if width == 0:
                continue
            if layer == TRACKER_STRIP_LAYER:
                stripes += 1
                beside_stack = box[3] > stack_south and box[1] < stack_north
                if (box[2] > lane_west and beside_stack) or any(overlaps(box, lane) for lane in lane_boxes):
                    faults.append(f"{net.name} {layer} stripe at x {um(box[0], units):.2f} um beyond the strip")
            elif lef.order(layer) is None or lef.order(layer) > lef.order(TRACKER_DIE_LAYER):
                faults.append(f"{net.name} on {layer}")
            elif layer != TRACKER_DIE_LAYER and any(overlaps(box, lane) for lane in lane_boxes):
                faults.append(f"{net.name} {layer} wire over a lane")
        for layer, box in net.rects:
            if layer != TRACKER_DIE_LAYER and any(overlaps(box, lane) for lane in lane_boxes):
                faults.append(f"{net.name} {layer} shape over a lane")
        for via, point in net.via_points:
            layers = set(via_layers(lef, design, via))
            if layers - {TRACKER_STRIP_LAYER, "TopVia2", TRACKER_DIE_LAYER} and \
                    any(inside(point, lane) for lane in lane_boxes):
                faults.append(f"{net.name} via {via} over a lane")
        if not stripes:
            faults.append(f"{net.name} has no {TRACKER_STRIP_LAYER} stripe")
    if not supplies:
        faults.append("no supply nets")
    lengths, vias = supply_figures(lef, design, supplies)
    report.result("supply layers", not faults,
                  f"{' and '.join(net.name for net in supplies)}, special wire um by layer: "
                  f"{layer_table(lengths, units)}; vias: {vias}; {TRACKER_STRIP_LAYER} west of "
                  f"{um(lane_west, units):.2f} um beside the lanes, or in the port rows; {len(faults)} faults" + (f", first {faults[0]}" if faults else ""))

    # Straps over the die
    faults = []
    figures = []
    for net in supplies:
        stripes = [box for layer, width, box in net.wires if layer == TRACKER_DIE_LAYER and width > 0]
        if not stripes:
            faults.append(f"{net.name} has no {TRACKER_DIE_LAYER} stripe")
            continue
        short = [box for box in stripes if not (box[0] <= die[0] and box[2] >= die[2]) and
                 not (box[1] <= die[1] and box[3] >= die[3])]
        faults += [f"{net.name} stripe at y {um(box[1], units):.2f} um stops short of the die's edges"
                   for box in short]
        for name, _, lane in lanes:
            if not any(overlaps(box, lane) for box in stripes):
                faults.append(f"{net.name} crosses no part of {name}")
        centres = sorted((box[1] + box[3]) / 2 for box in stripes)
        spacing = max([b - a for a, b in zip(centres, centres[1:])] + [centres[0] - die[1], die[3] - centres[-1]])
        figures.append(f"{net.name} {len(stripes)} stripes, widest spacing {um(spacing, units):.2f} um")
    report.result("die straps", bool(supplies) and not faults,
                  f"{TRACKER_DIE_LAYER}: {', '.join(figures) or 'none'}; {len(faults)} faults"
                  + (f", first {faults[0]}" if faults else ""))

    # Joins to the lanes' supply pins
    faults = []
    joined = 0
    stripes = 0
    lane_master = lef.macros["lane"]
    for name, component, _ in lanes:
        for pin_name, pin in lane_master["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            net = next((n for n in supplies if (name, pin_name) in n.connections or ("*", pin_name) in n.connections),
                       None)
            if net is None:
                faults.append(f"{name} {pin_name} on no supply net")
                continue
            tops = [transform(rect, component, lane_master["size"]) for layer, rect in pin["rects"]
                    if layer == LANE_GRID_TOP]
            # The pin's end caps lie inside its full-height stripe, so only the widest shape of each column counts.
            columns = {}
            for box in tops:
                key = (box[0], box[2])
                if key not in columns or area(box) > area(columns[key]):
                    columns[key] = box
            points = [point for via, point in net.via_points
                      if {LANE_GRID_TOP, TRACKER_DIE_LAYER} <= set(via_layers(lef, design, via))]
            for box in columns.values():
                stripes += 1
                if any(inside(point, box) for point in points):
                    joined += 1
                else:
                    faults.append(f"{name} {pin_name} stripe at x {um(box[0], units):.2f} um not joined")
    report.result("lane joins", stripes > 0 and not faults,
                  f"{joined} of {stripes} {LANE_GRID_TOP} pin stripes of the lanes joined to {TRACKER_DIE_LAYER} "
                  f"by vias of their own net" + (f", first fault {faults[0]}" if faults else ""))


def lef_files(design_level):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    blocks = {}
    if design_level == "tracker":
        # Take the routed lane's views, else the placed lane's, as the tracker's layout does
        views = os.environ.get("TRACKER_LANE_VIEWS", "")
        if not views:
            routed = os.path.join(ROOT, "build", "lane", "views_routed")
            views = routed if os.path.isfile(os.path.join(routed, "lane.lef")) else os.path.join(ROOT, "build", "lane", "views")
        blocks["lane"] = os.path.join(views, "lane.lef")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return files, blocks, sram


def main():
    start = time.time()
    level = os.environ.get("LEVEL", "")
    if level not in ("lane", "tracker"):
        log("FAIL, LEVEL must be lane or tracker")
        return 1
    default = {"lane": "build/lane/final/lane.def", "tracker": "build/tracker/final/tracker.def"}[level]
    path = os.environ.get("DEF", os.path.join(ROOT, default))
    report = Report()
    try:
        lef = Lef()
        files, blocks, sram = lef_files(level)
        for file in files:
            lef.read(file)
        log(f"{level} from {path}")
        design = read_def(path, lef)
        needed = {component["master"] for component in design.components.values()}
        for master in sorted(needed - set(lef.macros)):
            lef.read(blocks.get(master, os.path.join(sram, f"{master}.lef")))
        unknown = sorted(needed - set(lef.macros))
        problems = list(design.problems)
        if unknown:
            problems.append(f"masters without a LEF view: {', '.join(unknown[:5])}")
        missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - design.sections
        if missing:
            problems.append(f"missing sections: {', '.join(sorted(missing))}")
        if not design.ended:
            problems.append("no END DESIGN, so the file is cut short")
        if design.units is None or design.die is None:
            problems.append("no UNITS or DIEAREA")
        if design.name and design.name != level:
            problems.append(f"design {design.name}, not {level}")
        for row in design.rows:
            site = lef.macros.get(row["site"])
            row["site_width"], row["site_height"] = site["size"] if site else (row["step_x"], 0)
        report.result("read", not problems,
                      f"{len(design.components):,} components, {len(design.nets):,} nets, "
                      f"{len(design.rows)} rows in {time.time() - start:.0f} s"
                      + (f"; {len(problems)} problems, first {problems[0]}" if problems else ""))
        if problems:
            for problem in problems[1:5]:
                log(f"  {problem}")
        else:
            (check_lane if level == "lane" else check_tracker)(report, lef, design)
    except ReadError as error:
        report.result("read", False, str(error))
    except (OSError, KeyError, ValueError, ZeroDivisionError) as error:
        report.result("read", False, f"{type(error).__name__}: {error}")
    log(f"{report.checks - report.failures} passed, {report.failures} failed on {path}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
