#!/usr/bin/env python3
"""Differences between two routed layouts in DEF: cells, pins, wires by layer."""
import argparse
import re
import sys


def read_vias(text):
    """Layers of each via defined in the DEF, and of the technology's fixed vias by name."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if found:
                layers[name] = found.groups()
            else:
                layers[name] = tuple(sorted(set(re.findall(r"\+ RECT (\S+)", body))))
    return layers


def read_tech_vias(path):
    layers = {}
    if not path:
        return layers
    text = open(path).read()
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END \1", text, re.M | re.S | re.I):
        layers[name] = tuple(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return layers


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return found.group(1) if found else ""


def read_components(text):
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            fields = entry.split()
            cells[fields[1]] = " ".join(fields[2:])
    return cells


def read_nets(text, name):
    """Pins and routing statements of each net; a statement is a layer and its points and vias."""
    nets = {}
    for entry in re.split(r";\s*\n", section(text, name)):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        net = entry.split()[1]
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", entry.split(" + ")[0]))
        statements = []
        for part in re.split(r" (?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", entry)[1:]:
            part = part.split(" + ")[0] if " + USE" in part or " + SHAPE" not in part else part
            statements.append(part.strip())
        nets[net] = (pins, statements)
    return nets


def statement_layers(statement, vias):
    """The layers that one routing statement draws on: its own metal and its vias' layers."""
    tokens = statement.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            layers.update(vias[token])
    return layers


def expand(statement):
    """Replace the '*' of each point by the coordinate of the point before it."""
    tokens = statement.split()
    result = []
    last = [None, None]
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            end = tokens.index(")", index)
            result.append("RECT (" + " ".join(tokens[index + 2:end]) + ")")
            index = end + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            for axis in range(min(2, len(point))):
                if point[axis] == "*":
                    point[axis] = last[axis]
                else:
                    last[axis] = point[axis]
            result.append("(" + " ".join(point) + ")")
            index = end + 1
        else:
            result.append(tokens[index])
            index += 1
    return " ".join(result)


def wire_length(statement):
    """Length of the segments of one expanded statement; patches and vias add none."""
    points = re.findall(r"\((-?\d+) (-?\d+)\)", statement)
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        total += abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers of its vias")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--report", help="file for the list of changed nets")
    args = parser.parse_args()

    texts = [open(path).read() for path in (args.start, args.final)]
    vias = read_tech_vias(args.tech_lef)
    if args.tech_lef and not vias:
        print("def_diff: no vias read from %s" % args.tech_lef)
        return 1
    for text in texts:
        vias.update(read_vias(text))

    # Compare the cells
    start_cells, final_cells = (read_components(text) for text in texts)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed_cells = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    print("def_diff: %d cells, %d added, %d removed, %d moved or changed"
          % (len(final_cells), len(added), len(removed), len(changed_cells)))
    for name in (added + removed + changed_cells)[:20]:
        print("  cell " + name)

    # Compare the ports' pins
    start_pins, final_pins = ({" ".join(entry.split()) for entry in section(text, "PINS").split(";")} for text in texts)
    pins_changed = len(start_pins ^ final_pins)
    print("def_diff: %d port pin entries differ" % pins_changed)

    # Compare the supply nets and the signal nets
    faults = len(added) + len(removed) + len(changed_cells) + pins_changed
    start_special, final_special = (read_nets(text, "SPECIALNETS") for text in texts)
    special_changed = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name) != final_special.get(name))
    print("def_diff: %d supply nets changed" % len(special_changed))
    start_nets, final_nets = (read_nets(text, "NETS") for text in texts)
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    repinned = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name][0] != final_nets[name][0])
    layers_changed = {}
    rerouted = []
    added_length = {}
    removed_length = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        before = {expand(s) for s in start_nets.get(name, (None, []))[1]}
        after = {expand(s) for s in final_nets.get(name, (None, []))[1]}
        if before == after:
            continue
        rerouted.append(name)
        for statement in before ^ after:
            for layer in statement_layers(statement, vias):
                layers_changed.setdefault(layer, set()).add(name)
        for statement in after - before:
            layer = statement.split()[0]
            added_length[layer] = added_length.get(layer, 0) + wire_length(statement)
        for statement in before - after:
            layer = statement.split()[0]
            removed_length[layer] = removed_length.get(layer, 0) + wire_length(statement)
    print("def_diff: %d nets, %d new, %d gone, %d with other pins, %d rerouted"
          % (len(final_nets), len(new_nets), len(gone_nets), len(repinned), len(rerouted)))
    untouched = sorted(set(rerouted) - set(repinned) - set(new_nets) - set(gone_nets))
    print("def_diff: %d rerouted nets kept their pins" % len(untouched))
    for name in untouched[:20]:
        print("  rerouted with the same pins: " + name)
    for layer in sorted(layers_changed):
        print("def_diff: layer %s changed on %d nets, %.1f um of wire drawn and %.1f um taken off"
              % (layer, len(layers_changed[layer]), added_length.get(layer, 0) / args.units,
                 removed_length.get(layer, 0) / args.units))
    print("def_diff: layers changed: %s" % " ".join(sorted(layers_changed)))
    if args.report:
        with open(args.report, "w") as out:
            out.write("# %s against %s\n" % (args.final, args.start))
            out.write("# %d cells added, %d removed, %d moved or changed; %d nets rerouted, %d of them with other pins\n"
                      % (len(added), len(removed), len(changed_cells), len(rerouted), len(rerouted) - len(untouched)))
            out.write("# layers changed: %s\n" % " ".join(sorted(layers_changed)))
            out.write("# net\tpins changed\tlayers\n")
            for name in rerouted:
                layers = sorted(layer for layer, nets in layers_changed.items() if name in nets)
                out.write("%s\t%s\t%s\n" % (name, "yes" if name in repinned or name in new_nets else "no", " ".join(layers)))
    return 1 if faults or special_changed else 0


if __name__ == "__main__":
    sys.exit(main())
