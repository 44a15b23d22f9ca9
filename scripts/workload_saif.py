#!/usr/bin/env python3
"""Workload activity on the instance names of a level's netlist"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
REGISTER = re.compile(r"^(?P<source>.+)\$_(?P<kind>[A-Z0-9]+)_(?P<flags>[A-Z0-9]*)_?$")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
BIT = re.compile(r"^(?P<base>.*)\[(?P<index>\d+)\]$")
BACKSLASH = "\\"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"workload_saif: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    stack = [[]]
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses in the SAIF")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["SAIFILE"]:
        fail("the file is no SAIF")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_name(entry):
    # An instance may give its module in quotes before its name
    return entry[2] if entry[1].startswith('"') else entry[1]


def find_scope(root, path):
    level = root
    for name in path:
        found = [entry for entry in level if isinstance(entry, list) and entry[:1] == ["INSTANCE"]
                 and unescape(instance_name(entry)) == name]
        if not found:
            return None
        level = found[0]
    return level


# Collect every net below the scope by its dotted name, and the nets of each instance
def flatten(scope, prefix, signals, instances):
    for entry in scope:
        if not isinstance(entry, list) or not entry:
            continue
        if entry[0] == "NET":
            nets = {unescape(net[0]): net[1:] for net in entry[1:] if isinstance(net, list) and net}
            for name, states in nets.items():
                signals[prefix + name] = states
            instances.setdefault(prefix[:-1], {}).update(nets)
        elif entry[0] == "INSTANCE":
            flatten(entry, prefix + unescape(instance_name(entry)) + ".", signals, instances)


def netlist_instances(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = dict(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)^\s*endmodule", text, re.M | re.S))
    if top not in modules:
        fail(f"no module {top} in {path}")
    # Name the cells of a kept module as the layout does, below its instance
    found = []
    for match in INSTANCE.finditer(modules[top]):
        if match["cell"] in KEYWORDS:
            continue
        name = match["name"].lstrip(BACKSLASH)
        if match["cell"] in modules:
            found += [(inner["cell"], f"{name}/{inner['name'].lstrip(BACKSLASH)}")
                      for inner in INSTANCE.finditer(modules[match["cell"]]) if inner["cell"] not in KEYWORDS]
        else:
            found.append((match["cell"], name))
    return found


def bits_by_base(names):
    found = {}
    for name in names:
        bit = BIT.match(name)
        if bit:
            found.setdefault(bit["base"], set()).add(int(bit["index"]))
    return found


def shifted(source, shifts):
    bit = BIT.match(source)
    if bit and bit["base"] in shifts:
        return f"{bit['base']}[{int(bit['index']) - shifts[bit['base']]}]"
    return source


def states(durations, swap=False):
    values = {entry[0]: entry[1] for entry in durations if isinstance(entry, list) and len(entry) == 2}
    if swap:
        values["T0"], values["T1"] = values.get("T1", "0"), values.get("T0", "0")
    return " ".join(f"({state} {values[state]})" for state in ("T0", "T1", "TX", "TZ", "TC") if state in values)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="SAIF of the RTL run")
    parser.add_argument("--scope", required=True, help="instance path of the level in the SAIF, with / between names")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--top", required=True, help="the netlist's top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both files
    with open(args.saif) as handle:
        root = parse(handle.read())
    header = {entry[0]: entry[1:] for entry in root if isinstance(entry, list) and entry and entry[0] != "INSTANCE"}
    for field in ("TIMESCALE", "DURATION"):
        if field not in header:
            fail(f"no {field} in {args.saif}")
    path = args.scope.split("/")
    scope = find_scope(root, path)
    if scope is None:
        fail(f"no scope {args.scope} in {args.saif}")
    signals, nets_of = {}, {}
    flatten(scope, "", signals, nets_of)
    cells = netlist_instances(args.netlist, args.top)
    print(f"workload_saif: {len(signals)} nets below {args.scope}, {len(cells)} instances in {args.top}")

    # Find the lowest bit of each register vector
    # The simulator numbers a vector's bits from 0 in the SAIF whatever its declared range, so a
    # vector declared as [11:1] is shifted back by the lowest index that fits the netlist's bits.
    sources = [REGISTER.match(name)["source"].replace("/", ".") for _, name in cells if REGISTER.match(name)]
    shifts = {}
    widths = {base: len(indices) for base, indices in bits_by_base(signals).items()}
    for base, indices in bits_by_base(sources).items():
        width = widths.get(base, 0)
        if not width or max(indices) < width:
            continue
        if max(indices) - width + 1 <= min(indices):
            shifts[base] = max(indices) - width + 1
    print(f"workload_saif: {len(shifts)} register vectors start above bit 0")

    # Match registers by their source name and library blocks by their instance path
    # A register that resets to one is held as its complement, so its high and low times swap.
    matched, registers, unmatched, blocks = [], 0, [], 0
    for cell, name in cells:
        register = REGISTER.match(name)
        if register:
            registers += 1
            source = shifted(register["source"].replace("/", "."), shifts)
            if source in signals and "/" not in name:
                swap = re.search(r"N1|P1", register["flags"]) is not None
                matched.append((name, {"Q": states(signals[source], swap)}))
            else:
                unmatched.append(name)
        elif name in nets_of and "/" not in name:
            blocks += 1
            matched.append((name, {pin: states(values) for pin, values in nets_of[name].items()}))
    with_slash = sum("/" in name for name in unmatched)
    print(f"workload_saif: {registers - len(unmatched)} of {registers} registers matched, {blocks} library blocks; "
          f"of the {len(unmatched)} registers left, {with_slash} have a / in their name, which SAIF cannot carry")
    if not matched:
        fail("no instance of the netlist matched a net of the SAIF")

    # Write the scope with its own nets, which give the ports, and one instance a matched cell
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {header['DURATION'][0]})\n")
        for depth, name in enumerate(path):
            out.write(" " * depth + f"(INSTANCE {escape(name)}\n")
        indent = " " * len(path)
        out.write(f"{indent}(NET\n")
        for net, values in nets_of.get("", {}).items():
            out.write(f"{indent} ({escape(net)} {states(values)})\n")
        out.write(f"{indent})\n")
        for name, pins in matched:
            out.write(f"{indent}(INSTANCE {escape(name)}\n{indent} (NET\n")
            for pin, text in pins.items():
                out.write(f"{indent}  ({escape(pin)} {text})\n")
            out.write(f"{indent} )\n{indent})\n")
        for depth in reversed(range(len(path))):
            out.write(" " * depth + ")\n")
        out.write(")\n")
    print(f"workload_saif: wrote {args.out}")


if __name__ == "__main__":
    main()
