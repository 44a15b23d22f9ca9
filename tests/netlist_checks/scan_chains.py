#!/usr/bin/env python3
"""Scan chains of a gate-level netlist"""

import argparse
import json
import os
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[\[\]\(\)\{\}:;,.=#])
""", re.VERBOSE | re.DOTALL)

# Cells that pass the scan data on, with their input and output pins
PASS_CELLS = (("sg13g2_buf_", "A", "X", False), ("sg13g2_dlygate", "A", "X", False),
              ("sg13g2_inv_", "A", "Y", True), ("assign", "A", "X", False))
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")

# Spare flops are named by their module (spare_r03c07_flop) and stay off the chains
# A bare spare_ prefix would also take the skid buffers' spare_valid and spare_data registers.
SPARE_FLOP = re.compile(r"^spare_r\d+c\d+_")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.pin_nets = []
        self.output_bits = set()

    def bits(self, name):
        """Bits of a whole signal, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            plain = value[1:]
            value = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
            kind = "name"
        yield kind, value


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, digits = text.split("'")
    width = int(width)
    base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if c in "xX" else "zzzz" if c in "zZ" else f"{int(c, 16):04b}" for c in digits)
    else:
        binary = f"{int(digits, 8 if base == 'o' else 10):b}"
    binary = binary.lower().rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in binary]


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None
        self.advance()

    def advance(self):
        self.ahead = next(self.stream, (None, None))

    def take(self, value=None):
        kind, text = self.ahead
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r}")
        self.advance()
        return text

    def expression(self, module):
        kind, text = self.ahead
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.ahead[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.ahead[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.ahead[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        msb_lsb = None
        if self.ahead[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            msb_lsb = (msb, lsb)
        while True:
            name = self.take()
            if msb_lsb:
                module.ranges[name] = msb_lsb
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.ahead[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        module = Module(self.take())
        if self.ahead[1] == "(":
            self.take("(")
            while self.ahead[1] != ")":
                module.ports.append(self.take())
                if self.ahead[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.ahead
            if text is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, text)
            elif text == "assign":
                # Keep each assigned bit as a buffer, so that the trace passes it
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"module {module.name}: assign of {len(source)} bits to {len(target)}")
                for bit_out, bit_in in zip(target, source):
                    module.instances.append(("assign", f"assign {bit_out}", {"A": [bit_in], "X": [bit_out]}))
            else:
                cell = self.take()
                if self.ahead[1] == "#":
                    raise NetlistError(f"instance of {cell} has parameters, which are not followed")
                name = self.take()
                pins = {}
                self.take("(")
                while self.ahead[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.ahead[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.ahead[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            parser = Parser(file.read())
        while parser.ahead[1] is not None:
            keyword = parser.take()
            if keyword != "module":
                raise NetlistError(f"{path}: expected module, found {keyword!r}")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def connect(modules):
    """Pin bits of every instance, and the loads of every net"""
    for module in modules.values():
        for name in module.ports:
            if module.direction.get(name) == "output":
                module.output_bits.update(module.bits(name))
        for index, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            bits_of = {}
            for pin, nets in pins.items():
                pin_bits = child.bits(pin) if child else ([pin] if len(nets) == 1 else
                                                          [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)])
                if len(pin_bits) != len(nets):
                    raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits "
                                       f"and {len(nets)} nets")
                for pin_bit, net in zip(pin_bits, nets):
                    bits_of[pin_bit] = net
                    module.loads.setdefault(net, []).append((index, pin_bit))
            module.pin_nets.append(bits_of)


def trace(modules, top, chain, inputs, outputs):
    """Follow one chain from its input port to its output port"""
    root = modules[top]
    start = f"{inputs}[{chain}]"
    target = f"{outputs}[{chain}]"
    net = (("",), start)
    flops = []
    inverted = False
    entry = start
    while True:
        found = []
        ended = None
        queue = [(net, inverted, entry)]
        seen = set()
        while queue:
            (path, bit), parity, through = queue.pop()
            if (path, bit) in seen:
                continue
            seen.add((path, bit))
            module = modules[path[-1]] if len(path) > 1 else root
            if len(path) == 1 and bit == target:
                ended = parity
            if len(path) > 1 and bit in module.output_bits:
                parent = modules[path[-3]] if len(path) > 3 else root
                index = path[-2]
                queue.append(((path[:-2], parent.pin_nets[index][bit]), parity, through))
            for index, pin_bit in module.loads.get(bit, []):
                cell, name, pins = module.instances[index]
                child = modules.get(cell)
                if child is not None:
                    if child.direction.get(pin_bit.split("[")[0]) == "input":
                        queue.append(((path + (index, cell), pin_bit), parity, pin_bit))
                    continue
                if SCAN_FLOP.match(cell) and pin_bit == "SCD":
                    found.append((path, index, parity, through))
                    continue
                for prefix, input_pin, output_pin, inverts in PASS_CELLS:
                    if cell.startswith(prefix) and pin_bit == input_pin:
                        out = module.pin_nets[index].get(output_pin)
                        if out is not None:
                            queue.append(((path, out), parity ^ inverts, through))
        place = hierarchy_name(modules, top, net[0])
        if ended is not None and found:
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops: the net reaches {target} and a scan input")
        if ended is not None:
            return flops, ended
        if not found:
            raise NetlistError(f"chain {chain} breaks after {len(flops)} flops, at net {net[1]!r}"
                               f"{' in ' + place if place else ''}")
        if len(found) > 1:
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops into {len(found)} scan inputs")
        path, index, inverted, entry = found[0]
        module = modules[path[-1]] if len(path) > 1 else root
        cell, name, pins = module.instances[index]
        flops.append((path, index, entry))
        if len(flops) > 1000000:
            raise NetlistError(f"chain {chain} loops")
        bits = module.pin_nets[index]
        if "Q" in bits:
            net = (path, bits["Q"])
        elif "Q_N" in bits:
            net = (path, bits["Q_N"])
            inverted = not inverted
        else:
            raise NetlistError(f"scan flop {name} drives no net")


def hierarchy_name(modules, top, path):
    names = []
    module = modules[top]
    for position in range(1, len(path), 2):
        names.append(module.instances[path[position]][1])
        module = modules[path[position + 1]]
    return "/".join(names)


def count_flops(modules, top):
    """Scan flops, spare flops and plain flops under a module, with their instances"""
    scan = []
    spare = []
    plain = []

    def walk(module, path):
        for index, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            if child is not None:
                walk(child, path + (index, cell))
            elif SCAN_FLOP.match(cell):
                (spare if SPARE_FLOP.match(name.lstrip("\\")) else scan).append((path, index))
            elif PLAIN_FLOP.match(cell):
                plain.append((path, index))

    walk(modules[top], ("",))
    return scan, spare, plain


def read_used(path):
    """Instance names of a used-spares list, one a line, with the faults found in reading it"""
    names = set()
    faults = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split("#", 1)[0].split()
                if len(words) > 1:
                    faults.append(f"{path} line {number} holds {len(words)} words, not one instance name")
                elif words:
                    names.add(words[0])
    except (OSError, UnicodeDecodeError) as error:
        faults.append(f"cannot read the used-spares list {path}: {error}")
    return names, faults


def used_spares(modules, top, spare, options):
    """Spare flops that a fix has used, from each level's list, and the faults of the lists"""
    lists = {}
    for text in options:
        module, equals, file = text.rpartition("=")
        lists[module if equals else top] = (file, True)

    def holder(flop):
        return flop[0][-1] if len(flop[0]) > 1 else top

    for module in sorted(({holder(flop) for flop in spare} | {top}) - set(lists)):
        lists[module] = (os.path.join(ROOT, "signoff", f"{module}.used_spares"), False)

    used = set()
    faults = []
    for module, (file, explicit) in sorted(lists.items()):
        if module not in modules:
            faults.append(f"used-spares list {file} is for module {module}, which the netlist lacks")
            continue
        if not os.path.isfile(file):
            if explicit:
                faults.append(f"no used-spares list at {file}")
            else:
                print(f"scan_chains: {module}: no used spares listed (no file {file})", flush=True)
            continue
        names, list_faults = read_used(file)
        faults += list_faults
        instances = modules[module].instances
        known = {name.lstrip("\\") for cell, name, pins in instances if SPARE_FLOP.match(name.lstrip("\\"))}
        strangers = sorted(names - known)
        if strangers:
            faults.append(f"{file} names {len(strangers)} instances that are no spare of {module}: "
                          f"{', '.join(strangers[:5])}")
        flops = {flop for flop in spare if holder(flop) == module and instances[flop[1]][1].lstrip("\\") in names}
        used |= flops
        print(f"scan_chains: {module}: {len(names)} used spares listed in {file}, {len(flops)} flop instances "
              f"among them", flush=True)
    return used, faults


def full_name(modules, top, path, index):
    module = modules[path[-1]] if len(path) > 1 else modules[top]
    return "/".join(filter(None, [hierarchy_name(modules, top, path), module.instances[index][1]]))


def segment_of(modules, top, path):
    if len(path) == 1:
        return top
    return modules[top].instances[path[1]][1]


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--inputs", default="scan_in")
    parser.add_argument("--outputs", default="scan_out")
    parser.add_argument("--report", help="JSON report of the chains")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    parser.add_argument("--route", action="append", default=[],
                        help="CHAIN=SEGMENTS, the expected route, such as 0=tracker,u_lane0:scan_in[0]")
    parser.add_argument("--used-spares", action="append", default=[], metavar="[MODULE=]FILE",
                        help="spares that a fix has used in MODULE (the top if not given), one instance a line; "
                             "signoff/MODULE.used_spares where it exists by default")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    routes = {}
    for text in args.route:
        chain, _, route = text.partition("=")
        routes[int(chain)] = route
    start = time.time()
    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        connect(modules)
        print(f"scan_chains: read {len(modules)} modules in {time.time() - start:.1f} s", flush=True)
        scan, spare, plain = count_flops(modules, args.top)
        print(f"scan_chains: {len(scan)} scan flops and {len(plain)} plain flops under {args.top}", flush=True)
        spare_set = set(spare)
        used, faults = used_spares(modules, args.top, spare, args.used_spares)
        for fault in faults:
            print(f"scan_chains: FAULT {fault}", flush=True)

        chains = []
        on_chain = set()
        for chain in range(args.chains):
            try:
                flops, inverted = trace(modules, args.top, chain, args.inputs, args.outputs)
            except NetlistError as error:
                faults.append(str(error))
                print(f"scan_chains: FAULT {error}", flush=True)
                chains.append(None)
                continue
            segments = {}
            route = []
            for path, index, entry in flops:
                segment = segment_of(modules, args.top, path)
                if not route or route[-1][0] != segment:
                    if segment in segments:
                        faults.append(f"chain {chain} enters {segment} twice")
                    route.append((segment, entry))
                segments[segment] = segments.get(segment, 0) + 1
                if (path, index) in on_chain:
                    faults.append(f"chain {chain} passes a flop that another chain passes")
                if (path, index) in spare_set and (path, index) not in used:
                    faults.append(f"chain {chain} passes spare flop {full_name(modules, args.top, path, index)}")
                on_chain.add((path, index))
            route_text = ",".join(segment if segment == args.top else f"{segment}:{entry}" for segment, entry in route)
            if chain in routes and routes[chain] != route_text:
                faults.append(f"chain {chain} runs through {route_text}, not {routes[chain]}")
            parts = ", ".join(f"{name} {count}" for name, count in segments.items())
            print(f"scan_chains: chain {chain} has {len(flops)} flops ({parts}), route {route_text}"
                  f"{', inverted' if inverted else ''}", flush=True)
            chains.append({"chain": chain, "length": len(flops), "inverted": inverted, "segments": segments,
                           "first": full_name(modules, args.top, *flops[0][:2]) if flops else None,
                           "last": full_name(modules, args.top, *flops[-1][:2]) if flops else None,
                           "route": route_text,
                           "flops": [full_name(modules, args.top, path, index) for path, index, entry in flops]})

        # Report the spare flops, and the scan flops that no chain passes
        stitched = len(spare_set & on_chain)
        used_on_chain = len(used & on_chain)
        if stitched:
            print(f"scan_chains: {len(spare)} spare flops, {stitched} of them on a chain")
        else:
            print(f"scan_chains: {len(spare)} spare flops, outside the chains")
        if used:
            names = sorted(full_name(modules, args.top, path, index) for path, index in used & on_chain)
            print(f"scan_chains: {len(used)} spare flops used by a fix, {used_on_chain} of them on a chain"
                  + (f" ({', '.join(names[:5])})" if names else ""))
        missing = [flop for flop in scan if flop not in on_chain]
        for path, index in missing[:10]:
            print(f"scan_chains: not on a chain: {full_name(modules, args.top, path, index)}")
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain")
        if plain:
            for path, index in plain[:10]:
                print(f"scan_chains: plain flop: {full_name(modules, args.top, path, index)}")
            faults.append(f"{len(plain)} flops have no scan input")
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    if args.report:
        with open(args.report, "w") as file:
            json.dump({"top": args.top, "scan_flops": len(scan), "spare_flops": len(spare), "plain_flops": len(plain),
                       "used_spare_flops": sorted(full_name(modules, args.top, *flop) for flop in used),
                       "used_on_chain": used_on_chain, "chains": chains, "faults": faults}, file, indent=1)
    if args.plusargs and not faults:
        with open(args.plusargs, "w") as file:
            for entry in chains:
                file.write(f"+length{entry['chain']}={entry['length']}\n")
                file.write(f"+inverted{entry['chain']}={int(entry['inverted'])}\n")

    total = sum(entry["length"] for entry in chains if entry) - stitched
    print(f"scan_chains: {total} of {len(scan)} scan flops on {args.chains} chains, "
          + (f"{used_on_chain} used spare flops on them, " if used_on_chain else "")
          + f"{len(spare) - used_on_chain} spare flops apart, in {time.time() - start:.1f} s")
    if faults:
        for fault in faults:
            print(f"scan_chains: fault: {fault}")
        print(f"scan_chains: FAIL {args.top}, {len(faults)} faults")
        return 1
    print(f"scan_chains: PASS {args.top}, {args.chains} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
