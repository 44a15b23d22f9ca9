#!/usr/bin/env python3
"""Broken copies of a netlist for the checks' own tests"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.MULTILINE | re.DOTALL)
SPARE_FLOP = re.compile(r"^spare_r\d+c\d+_\w+$")
STITCH_NET = "spare_stitch"


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")


def edit_instances(text, match_instance, edit):
    """Apply edit to each cell statement that match_instance selects"""
    count = 0

    def replace(statement):
        nonlocal count
        cell, name, body = statement.group(1), statement.group(2).strip(), statement.group(3)
        if cell in ("module", "input", "output", "wire") or not match_instance(cell, name, body):
            return statement.group(0)
        new_body = edit(cell, name, body)
        if new_body == body:
            return statement.group(0)
        count += 1
        print(f"make_bad_netlist: {cell} {name}: {body.split()[0] if body else ''} ...")
        return statement.group(0).replace(body, new_body, 1)

    return STATEMENT.sub(replace, text), count


def tie(pin, value):
    def edit(cell, name, body):
        return pin_pattern(pin).sub(f".{pin}({value})", body)
    return edit


def connect(body, pin, net):
    # Take the net as it stands, since an escaped name holds backslashes that a pattern would read
    return pin_pattern(pin).sub(lambda found: f".{pin}({net})", body)


def stitch_spare(text, flop):
    """Put a spare flop into the chain just before FLOP, adding one where the netlist has none"""
    statements = {match.group(2).strip().lstrip("\\"): match for match in STATEMENT.finditer(text)}
    target = statements.get(flop.lstrip("\\"))
    if target is None or not pin_pattern("SCD").search(target.group(3)):
        return text, f"no scan flop {flop}"
    # Keep each net as written, since an escaped name ends at the space before its parenthesis
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", target.group(3)))
    spare = next((match for name, match in statements.items()
                  if SPARE_FLOP.match(name) and match.group(1).startswith("sg13g2_sdf")), None)
    changes = [(target.start(3), target.end(3), connect(target.group(3), "SCD", STITCH_NET))]
    if spare is not None:
        name = spare.group(2).strip()
        body = connect(spare.group(3), "SCD", pins["SCD"])
        body = connect(body, "Q", STITCH_NET) if pin_pattern("Q").search(body) else f".Q({STITCH_NET}), {body}"
        changes.append((spare.start(3), spare.end(3), body))
    else:
        name = "spare_r99c99_flop"
        end = text.index("endmodule", target.end())
        changes.append((end, end, f" sg13g2_sdfrbpq_1 {name} (.Q({STITCH_NET}), .CLK({pins['CLK']}), "
                                  f".RESET_B({pins['RESET_B']}), .SCD({pins['SCD']}), .D(1'b0), .SCE({pins['SCE']}));\n"))
    declaration = text.index("\n wire ", max(text.rfind("\nmodule ", 0, target.start()), 0))
    changes.append((declaration, declaration, f"\n wire {STITCH_NET};"))

    # Rewrite from the end of the text, so that the earlier positions hold
    for start, end, new in sorted(changes, reverse=True):
        text = text[:start] + new + text[end:]
    print(f"make_bad_netlist: {name} stitched in before {flop}, which took {pins['SCD']} at its scan input")
    return text, None


def main():
    parser = argparse.ArgumentParser(description="write a broken copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("edit", choices=["tie", "open-driver", "stitch-spare"])
    parser.add_argument("words", nargs="+",
                        help="tie: INSTANCE_PATTERN PIN VALUE; open-driver: OUTPUT_PORT; stitch-spare: SCAN_FLOP")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Tie one pin of the matching instances to a constant
    if args.edit == "tie":
        pattern, pin, value = args.words
        names = re.compile(re.escape(pattern.lstrip("\\")).replace(r"\*", ".*") + "$")
        text, count = edit_instances(
            text, lambda cell, name, body: names.match(name.lstrip("\\"))
            and pin_pattern(pin).search(body), tie(pin, value))
        what = f"{pin} of {pattern} tied to {value}"

    # Stitch a spare flop into the chain of a scan flop
    elif args.edit == "stitch-spare":
        text, problem = stitch_spare(text, args.words[0])
        if problem:
            print(f"make_bad_netlist: FAIL {problem}")
            return 1
        count = 1
        what = f"a spare flop stitched in before {args.words[0]}"

    # Leave the input of the cell that drives an output port floating
    else:
        port = args.words[0]

        def drives(cell, name, body):
            return any(found.group(1).strip() == port and found.group(0)[1:].split("(")[0] in OUTPUT_PINS
                       for found in re.finditer(r"\.\w+\(([^()]*)\)", body))

        def open_input(cell, name, body):
            inputs = [pin for pin in re.findall(r"\.(\w+)\(", body) if pin not in OUTPUT_PINS]
            return tie(sorted(inputs)[0], "1'bz")(cell, name, body) if inputs else body

        text, count = edit_instances(text, drives, open_input)
        what = f"input of the driver of {port} left floating"

    if count == 0:
        print(f"make_bad_netlist: FAIL no instance matches ({what})")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    print(f"make_bad_netlist: {what} at {count} instances, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
