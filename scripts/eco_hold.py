#!/usr/bin/env python3
"""Hold every wire of a routed DEF but the patch's, and splice the patch's routes back."""
import argparse
import re
import sys


def read_widths(path):
    """Default wire width of each routing layer, in database units of the DEF."""
    widths = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    return widths


def split_sections(text):
    """The DEF as text before NETS, the NETS entries, and the text after them."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    entries = re.split(r"(?<=;)\n", text[start.end():end.start()].rstrip("\n"))
    return text[:start.start()], [entry for entry in entries if entry.strip()], text[end.end():]


def entry_name(entry):
    return entry.split()[1]


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def special_statements(statement, widths, units, grid):
    """One regular routing statement as special wiring that covers it: segments lengthened by half
    their width at both ends, patches as short wires, vias at their points."""
    tokens = tokens_of(statement)
    layer = tokens[0]
    width = int(round(widths[layer] * units))
    half = (width + 1) // 2
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "MASK"):
        index += 2 if tokens[index] in ("TAPERRULE", "MASK") else 1
    result = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            point = [values[0], values[1]]
            if last is not None:
                point = [last[a] if point[a] == "*" else point[a] for a in range(2)]
            point = [int(point[0]), int(point[1])]
            if last is not None and point != last:
                (x1, y1), (x2, y2) = sorted([last, point])
                if y1 == y2:
                    result.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1 - half, y1, x2 + half, y2))
                else:
                    result.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, y1 - half, x2, y2 + half))
            last = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            left, bottom, right, top = (int(v) for v in tokens[index + 2:end])
            x1, y1, x2, y2 = last[0] + left, last[1] + bottom, last[0] + right, last[1] + top
            # Round the patch out to the grid, with sides of whole pairs of grid steps so that its
            # centre line lies on the grid too
            x1, y1 = x1 - x1 % grid, y1 - y1 % grid
            x2, y2 = x2 + (-x2) % grid, y2 + (-y2) % grid
            x2 += (x2 - x1) % (2 * grid)
            y2 += (y2 - y1) % (2 * grid)
            if x2 - x1 >= y2 - y1:
                result.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2))
            else:
                result.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2))
            index = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = [int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1]]
            index = end + 1
        elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            result[-1] += " " + token
            index += 1
        else:
            result.append("%s %d ( %d %d ) %s" % (layer, width, last[0], last[1], token))
            index += 1
    return result


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(args.tech_lef)
    grid = int(round(float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", open(args.tech_lef).read()).group(1)) * units))
    patched = {line.strip() for line in open(args.nets) if line.strip()}
    grown = {line.strip() for line in open(args.grown) if line.strip()} if args.grown else set()
    head, entries, tail = split_sections(text)
    kept = []
    held = []
    for entry in entries:
        name = entry_name(entry)
        if name in patched:
            kept.append(entry if name in grown else entry.split("+ ROUTED")[0].rstrip() + (" ;" if "+ ROUTED" in entry else ""))
            continue
        body = " ".join(entry.split())
        pins = body.split(" + ")[0]
        use = re.search(r"\+ USE (\w+)", body)
        parts = re.split(r" (?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", body.rstrip(" ;"))
        statements = []
        for part in parts[1:]:
            part = re.sub(r" \+ (USE|NONDEFAULTRULE|WEIGHT|SOURCE|PROPERTY) \S+", "", part)
            statements.extend(special_statements(part, widths, units, grid))
        special = "    " + pins
        for number, statement in enumerate(statements):
            special += ("\n      + ROUTED " if number == 0 else "\n      NEW ") + statement
        special += "\n      + USE %s ;" % (use.group(1) if use else "SIGNAL")
        held.append(special)
    missing = patched - {entry_name(entry) for entry in entries}
    if missing:
        print("eco_hold: nets not in the layout: %s" % " ".join(sorted(missing)))
        return 1

    # Append the held nets to the supply nets as special wiring
    special_start = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    special_end = re.search(r"^END SPECIALNETS\n", head, re.M)
    count = int(special_start.group(1)) + len(held)
    head = (head[:special_start.start()] + "SPECIALNETS %d ;\n" % count
            + head[special_start.end():special_end.start()] + "\n".join(held) + "\n" + head[special_end.start():])
    with open(args.out, "w") as out:
        out.write(head + "NETS %d ;\n" % len(kept) + "\n".join(kept) + "\nEND NETS\n" + tail)
    print("eco_hold: %d nets held as special wiring, %d left to route, in %s" % (len(held), len(kept), args.out))
    return 0


def splice(args):
    text = open(args.def_file).read()
    routed_text = open(args.routed).read()
    patched = {line.strip() for line in open(args.nets) if line.strip()}
    head, entries, tail = split_sections(text)
    _, routed_entries, _ = split_sections(routed_text)
    # A net with one pin left, such as the output of a tie that a revision bit left, has no route
    routed = {entry_name(entry): entry for entry in routed_entries
              if entry_name(entry) in patched and ("+ ROUTED" in entry or len(re.findall(r"\( \S+ \S+ \)", entry)) < 2)}
    if set(routed) != patched:
        print("eco_hold: routes missing for %s" % " ".join(sorted(patched - set(routed))))
        return 1
    entries = [routed.get(entry_name(entry), entry) for entry in entries]

    # Take the vias that the new routes define
    base_vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.M | re.S)
    if base_vias is None:
        print("eco_hold: %s has no VIAS section" % args.def_file)
        return 1
    vias = dict(re.findall(r"^    - (\S+)(.*?;)\n", base_vias.group(1), re.M))
    routed_vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", routed_text, re.M | re.S)
    added = 0
    if routed_vias:
        for name, body in re.findall(r"^    - (\S+)(.*?;)\n", routed_vias.group(1), re.M):
            if name in vias and vias[name] != body:
                print("eco_hold: via %s differs between the layouts" % name)
                return 1
            if name not in vias:
                vias[name] = body
                added += 1
    via_text = "VIAS %d ;\n" % len(vias) + "".join("    - %s%s\n" % item for item in vias.items()) + "END VIAS"
    head = re.sub(r"^VIAS \d+ ;\n.*?^END VIAS", lambda _: via_text, head, flags=re.M | re.S)
    with open(args.out, "w") as out:
        out.write(head + "NETS %d ;\n" % len(entries) + "\n".join(entries) + "\nEND NETS\n" + tail)
    print("eco_hold: %d routed nets spliced, %d vias added, in %s" % (len(routed), added, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    hold_parser = sub.add_parser("hold", help="write a DEF whose held nets are special wiring")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("--nets", required=True, help="nets to route, one a line")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--grown", help="nets that keep their routes and only gain pins")
    hold_parser.add_argument("--out", required=True)
    splice_parser = sub.add_parser("splice", help="put the routed nets into the layout")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True, help="DEF in which the nets were routed")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
