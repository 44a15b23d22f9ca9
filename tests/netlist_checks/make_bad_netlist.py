#!/usr/bin/env python3
"""Broken copies of a netlist for the checks' own tests"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.MULTILINE | re.DOTALL)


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


def main():
    parser = argparse.ArgumentParser(description="write a broken copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("edit", choices=["tie", "open-driver"])
    parser.add_argument("words", nargs="+",
                        help="tie: INSTANCE_PATTERN PIN VALUE; open-driver: OUTPUT_PORT")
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
