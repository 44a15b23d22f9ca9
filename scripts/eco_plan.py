#!/usr/bin/env python3
"""Functional patch of a metal revision, planned on spare cells."""
import argparse
import fnmatch
import random
import re
import sys

VECTOR_BITS = 1 << 15


# Liberty
def liberty_groups(text, start, kind):
    """Yield (name, body) of each group of one kind at one level of a Liberty text."""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{" % kind)
    for match in pattern.finditer(text, start):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text, 0, "cell"):
            pins = {}
            for pin, pin_body in liberty_groups(body, 0, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins.setdefault(pin, (direction.group(1) if direction else "input",
                                      function.group(1) if function else None))
            for bus, bus_body in liberty_groups(body, 0, "bus"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins.setdefault(bus, (direction.group(1) if direction else "input", None))
            state = None
            for state_name, ff_body in liberty_groups(body, 0, "ff"):
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body)
                if state is None:
                    state = (state_name.split(",")[0].strip(), next_state.group(1))
            cells.setdefault(name, {"pins": pins, "ff": state})
    return cells


def compile_function(expression):
    """Turn a Liberty function into Python over bit vectors (ALL is the all-ones vector)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", expression.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(ALL^%s)" % primary()
        if token == "(":
            inner = expr_or()
            take()
            result = inner
        elif token == "1":
            result = "ALL"
        elif token == "0":
            result = "0"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(ALL^%s)" % result
        return result

    def expr_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + "&".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expr_xor():
        terms = [expr_and()]
        while peek() == "^":
            take()
            terms.append(expr_and())
        return "(" + "^".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return "(" + "|".join(terms) + ")" if len(terms) > 1 else terms[0]

    code = expr_or()
    return eval("lambda v, ALL: " + code)


# Netlist
def pin_connections(text, widths):
    """Each .PIN(...) of an instance, as the pin and its nets, most significant first."""
    connections = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        opening = text.find("(", start)
        pin = text[start + 1:opening].strip()
        depth = 1
        cursor = opening + 1
        while depth:
            if text[cursor] == "\\":
                cursor = re.compile(r"\s").search(text, cursor).end()
                continue
            if text[cursor] == "(":
                depth += 1
            elif text[cursor] == ")":
                depth -= 1
            cursor += 1
        inside = text[opening + 1:cursor - 1].strip()
        position = cursor
        if not inside:
            continue
        parts = [part.strip() for part in inside.strip("{}").split(",")] if inside.startswith("{") else [inside]
        nets = []
        for part in parts:
            if part in widths:
                high, low = widths[part]
                step = -1 if high >= low else 1
                nets.extend(("%s[%d]" % (part, i), True) for i in range(high, low + step, step))
            else:
                nets.append((part, inside.startswith("{")))
        connections.append((pin, nets))
    return connections


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.name = module.group(1)
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for name in names.split(","):
                    self.widths[name.strip()] = (high, low)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            cell_name, name, pin_text = match.groups()
            if cell_name in ("input", "output", "wire", "module", "assign"):
                continue
            pins = {}
            for pin, nets in pin_connections(pin_text, self.widths):
                if len(nets) == 1 and not nets[0][1]:
                    pins[pin] = nets[0][0]
                else:
                    for index, (net, _) in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, index)] = net
            cell = cells.get(cell_name)
            self.instances[name] = (cell_name, pins)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], ("input", None))[0] if cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    def registers(self):
        return {name for name, (cell, _) in self.instances.items()
                if self.cells.get(cell, {}).get("ff")}


class Evaluator:
    """Bit-vector values of a netlist's nets, with registers and inputs as free variables."""

    def __init__(self, netlist, variables, held, all_ones):
        self.netlist = netlist
        self.variables = variables
        self.held = held
        self.all_ones = all_ones
        self.values = {}
        self.functions = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(VECTOR_BITS)
        return self.variables[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, pending = self.try_net(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = value
                stack.pop()
        return self.values[net]

    def try_net(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return self.all_ones, None
        if net in self.held:
            return self.held[net], None
        source = self.netlist.driver.get(net)
        if source is None:
            return self.variable("input " + net), None
        name, pin = source
        cell_name, pins = self.netlist.instances[name]
        cell = self.netlist.cells.get(cell_name)
        if cell is None or cell["ff"] or cell["pins"][pin][1] is None:
            return self.variable("output %s/%s" % (name, pin) if not (cell and cell["ff"])
                                 else "state " + name + (" inverted" if pin.endswith("_N") else "")), None
        function = cell["pins"][pin][1]
        inputs = {}
        pending = []
        for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
            connected = pins.get(input_pin)
            if connected is None:
                inputs[input_pin] = 0
            elif connected in self.values:
                inputs[input_pin] = self.values[connected]
            else:
                pending.append(connected)
        if pending:
            return None, pending
        key = (cell_name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        return self.functions[key](inputs, self.all_ones) & self.all_ones, None

    def next_state(self, register):
        cell_name, pins = self.netlist.instances[register]
        cell = self.netlist.cells[cell_name]
        function = cell["ff"][1]
        inputs = {pin: self.net(pins[pin]) if pin in pins else 0
                  for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)}
        return compile_function(function)(inputs, self.all_ones) & self.all_ones

    def cone(self, net):
        """Every net in the combinational fan-in of a net, itself included."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            source = self.netlist.driver.get(current)
            if source is None:
                continue
            cell_name, pins = self.netlist.instances[source[0]]
            cell = self.netlist.cells.get(cell_name)
            if cell is None or cell["ff"]:
                continue
            for pin, connected in pins.items():
                if cell["pins"].get(pin, ("input",))[0] != "output":
                    stack.append(connected)
        return found


# Placement
def read_placement(path):
    places = {}
    units = 1000
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_net_layers(path):
    """Metal layers of each signal net's wires, by the net's name without escapes."""
    layers = {}
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        layers[plain(fields[1])] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return layers


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesised from the revised RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True, help="released layout, for the places")
    parser.add_argument("--hold", action="append", default=[], help="input held in the functional mode, PORT=0|1")
    parser.add_argument("--uncompared", action="append", default=[],
                        help="output ports that the scan stitching added or rewired, as a pattern")
    parser.add_argument("--revision", default="u_config.u_revision", help="instance of the revision field")
    parser.add_argument("--spare-prefix", default="spare_r")
    parser.add_argument("--used", help="list of spare cells already used, one a line")
    parser.add_argument("--top-layer", default="Metal3", help="highest layer that the patch may change")
    parser.add_argument("--avoid", action="append", default=[], help="spare cell not to use")
    parser.add_argument("--plan", required=True, help="patch plan to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    all_ones = (1 << VECTOR_BITS) - 1
    cells = read_liberty(args.lib)
    print("eco_plan: %d cells from %d Liberty files" % (len(cells), len(args.lib)))
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print("eco_plan: %s has %d instances in the old netlist and %d in the new" % (old.name, len(old.instances), len(new.instances)))

    # Hold the test inputs at their functional values
    held = {}
    for entry in args.hold:
        port, value = entry.split("=")
        held[port] = all_ones if value == "1" else 0

    # Find the value of each bit of the revision field in both netlists
    revision_bits = {}
    for netlist, label in ((old, "old"), (new, "new")):
        for name, (cell_name, pins) in netlist.instances.items():
            match = re.match(r"%s\.g_bit\[(\d+)\]\.u_(high|low)$" % re.escape(args.revision), plain(name))
            if not match:
                continue
            net = next(iter(pins.values()))
            if netlist.loads.get(net):
                revision_bits.setdefault(int(match.group(1)), {})[label] = (match.group(2), name, net)
    one_sided = sorted(bit for bit, sides in revision_bits.items() if len(sides) != 2)
    if one_sided:
        print("eco_plan: revision bits %s are read in only one netlist" % one_sided)
        return 1
    changed_bits = sorted(bit for bit, sides in revision_bits.items() if sides["old"][0] != sides["new"][0])
    old_value = sum(1 << bit for bit, sides in revision_bits.items() if sides["old"][0] == "high")
    new_value = sum(1 << bit for bit, sides in revision_bits.items() if sides["new"][0] == "high")
    print("eco_plan: revision field 0x%02x in the old netlist, 0x%02x in the new, bits %s change"
          % (old_value, new_value, changed_bits or "none"))

    # Give each bit of the field one free value, the same in both netlists, so the cones compare apart from it
    variables = {}
    old_held = dict(held)
    new_held = dict(held)
    for bit, sides in revision_bits.items():
        value = random.getrandbits(VECTOR_BITS)
        old_held[sides["old"][2]] = value
        new_held[sides["new"][2]] = value
    old_values = Evaluator(old, variables, old_held, all_ones)
    new_values = Evaluator(new, variables, new_held, all_ones)

    # Compare the next state of every register, every output port and every block input
    spare = re.compile(r"^%s\d+c\d+_" % re.escape(args.spare_prefix))
    old_registers = {plain(r): r for r in old.registers() if not spare.match(plain(r))}
    new_registers = {plain(r): r for r in new.registers()}
    only_old = sorted(set(old_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(old_registers))
    if only_old or only_new:
        print("eco_plan: registers differ by name: %d only in the old netlist, %d only in the new"
              % (len(only_old), len(only_new)))
        for name in (only_old + only_new)[:20]:
            print("  " + name)
        return 1
    changed = []
    for name in sorted(old_registers):
        if old_values.next_state(old_registers[name]) != new_values.next_state(new_registers[name]):
            changed.append(name)
    compared = [port for port in old.outputs if not any(fnmatch.fnmatchcase(port, p) for p in args.uncompared)]
    outputs_changed = [port for port in compared if old_values.net(port) != new_values.net(port)]
    block_inputs = 0
    blocks_changed = []
    for name, (cell_name, pins) in new.instances.items():
        if cell_name.startswith("sg13g2_") or cell_name not in cells:
            continue
        for pin, net in pins.items():
            if cells[cell_name]["pins"].get(pin.split("[")[0], ("input",))[0] != "input":
                continue
            block_inputs += 1
            old_net = old.instances.get(name, (None, {}))[1].get(pin)
            if old_net is None or old_values.net(old_net) != new_values.net(net):
                blocks_changed.append("%s/%s" % (plain(name), pin))
    print("eco_plan: %d registers, %d outputs and %d block inputs compared, %d registers, %d outputs and %d block inputs differ"
          % (len(old_registers), len(compared), block_inputs, len(changed), len(outputs_changed), len(blocks_changed)))
    for name in changed:
        print("  changed register " + name)
    if outputs_changed or blocks_changed:
        for name in outputs_changed + blocks_changed:
            print("  changed " + name)
        print("eco_plan: only register inputs can be patched here")
        return 1

    # Explain each changed register as a select between its old input and one existing net
    places = read_placement(args.def_file)
    net_layers = read_net_layers(args.def_file)
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = set(order[:order.index(args.top_layer) + 1])
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
    muxes = sorted((name, place) for name, place in places.items()
                   if spare.match(name) and name in old.instances and old.instances[name][0].startswith("sg13g2_mux2")
                   and name not in used and name not in args.avoid)
    print("eco_plan: %d unused spare multiplexers" % len(muxes))
    plan = []
    taken = set()
    pool = set().union(*[old_values.cone(old.instances[old_registers[name]][1]["D"]) for name in changed])
    for name in changed:
        register = old_registers[name]
        cell_name, pins = old.instances[register]
        old_input = pins["D"]
        wanted = new_values.next_state(new_registers[name])
        old_state = old_values.next_state(register)
        differs = wanted ^ old_state
        own = old_values.cone(old_input)
        candidates = sorted(own) + sorted(pool - own)
        # Find every select and data pair, and prefer nets whose wires stay on the patch's layers
        found = []
        for net in candidates:
            value = old_values.net(net)
            for polarity, active in (("high", value), ("low", all_ones ^ value)):
                if differs & ~active & all_ones:
                    continue
                if (old_state ^ wanted) & (all_ones ^ active):
                    continue
                for data in candidates:
                    if (old_values.net(data) ^ wanted) & active == 0 and data != old_input:
                        above = len(net_layers.get(plain(net), set()) - allowed) + len(net_layers.get(plain(data), set()) - allowed)
                        found.append((above, candidates.index(net), candidates.index(data), (net, polarity, data)))
        select = min(found)[3] if found else None
        if found and min(found)[0]:
            print("eco_plan: every choice for %s has wires above %s" % (name, args.top_layer))
        if select is None:
            print("eco_plan: no select and data net explain %s" % name)
            return 1
        print("eco_plan: %s = %s ? %s : old input %s (select active %s, %d differing vectors)"
              % (name, select[0], select[2], old_input, select[1], bin(differs).count("1")))
        plan.append([name, register, old_input, select, None])

    # Give the nearest pairs of register and unused multiplexer first
    pairs = []
    for index, entry in enumerate(plan):
        _, x, y = places[plain(entry[1])]
        for spare_name, (_, px, py) in muxes:
            pairs.append((((px - x) ** 2 + (py - y) ** 2) ** 0.5, index, spare_name))
    for distance, index, spare_name in sorted(pairs):
        if plan[index][4] is None and spare_name not in taken:
            plan[index][4] = (distance, spare_name)
            taken.add(spare_name)
    for entry in plan:
        if entry[4] is None:
            print("eco_plan: no unused spare multiplexer is left for %s" % entry[0])
            return 1
        print("eco_plan: %s on %s, %.1f um away" % (entry[0], entry[4][1], entry[4][0]))

    # Write the patch: one multiplexer a register, then the revision ties
    with open(args.plan, "w") as out:
        out.write("# action\tinstance\tpin\tnet\n")
        for name, register, old_input, (select, polarity, data), (distance, mux) in plan:
            new_net = "eco_%s_next" % re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_")
            first, second = (old_input, data) if polarity == "high" else (data, old_input)
            out.write("mux\t%s\t%s\t%.1f\n" % (mux, plain(register), distance))
            for pin, net in (("A0", first), ("A1", second), ("S", select), ("X", new_net)):
                out.write("connect\t%s\t%s\t%s\n" % (mux, pin, plain(net)))
            out.write("connect\t%s\tD\t%s\n" % (plain(register), new_net))
        for bit in changed_bits:
            old_side, old_name, old_net = revision_bits[bit]["old"]
            other = "low" if old_side == "high" else "high"
            other_name = re.sub(r"u_%s$" % old_side, "u_" + other, plain(old_name))
            out.write("tie\t%s\t%s\tbit %d\n" % (plain(old_name), other_name, bit))
    print("eco_plan: %d registers on spare multiplexers, %d revision bits, plan in %s" % (len(plan), len(changed_bits), args.plan))
    return 0


if __name__ == "__main__":
    sys.exit(main())
