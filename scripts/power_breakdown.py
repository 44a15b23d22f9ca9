#!/usr/bin/env python3
"""Power breakdown of one level from its sign-off power run"""

import argparse
import collections
import csv
import json
import re
import sys

SEQUENTIAL_INPUTS = {"D", "SCD", "SCE", "RESET_B", "SET_B", "GATE", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "Z"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def read_instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"no instance table in {path}")
    return rows


def read_netlist(path):
    """Cell instances with their pin-to-net maps, and the module's port directions"""
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?([^;]+);", text, re.M):
        body = re.sub(r"\[[^\]]*\]", "", body)
        for name in body.split(","):
            name = name.strip()
            if name:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.replace("\\", "").strip()
        cells[name.replace("\\", "")] = (cell, pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return ports, cells


def kind_of(name, cell):
    if cell.startswith("RM_"):
        return "sram"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(("clkbuf", "clkload", "clone_clk")) or cell.startswith("sg13g2_buf") and "clk" in name:
        return "clock tree"
    if "lgcp" in cell:
        return "clock gate"
    if "dfrbp" in cell or "dfbbp" in cell or cell.startswith("sg13g2_dll"):
        return "register"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_antenna")):
        return "fill, tie, diode"
    if cell == "lane":
        return "lane"
    return "combinational"


def unit_of_name(name):
    name = name.replace("/", ".")
    match = re.match(r"(u_[a-z_0-9]+)", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spare cells"
    return "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (build/signoff/LEVEL)")
    parser.add_argument("--netlist", required=True, help="the final netlist that the sign-off read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--port-unit", action="append", default=[], help="PORT_PREFIX=UNIT for cells that drive ports")
    parser.add_argument("--json", help="write the tables as JSON here")
    parser.add_argument("--gates", help="write each clock gate's enable rate and register count here (TSV)")
    args = parser.parse_args()

    rows = read_instances(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    ports, cells = read_netlist(args.netlist)
    clocks = [value[0] for key, value in activity.items() if key.endswith(".CLK")]
    if not clocks:
        fail("no clock pin activity")
    clock_rate = max(clocks)
    cycle_rate = clock_rate / 2
    print(f"power_breakdown: {args.level}: {len(rows)} instances, {len(cells)} netlist cells, clock {cycle_rate / 1e6:.1f} MHz")

    power = {}
    for row in rows:
        power[row["instance"]] = row
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, first {missing[0]}")

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Unit of each cell: sequential cells by name, others by the units that their outputs reach
    port_units = [item.split("=", 1) for item in args.port_unit]
    kinds = {name: kind_of(name, cell) for name, (cell, pins) in cells.items()}
    unit = {}
    for name in cells:
        if kinds[name] in ("register", "sram", "spare", "lane"):
            unit[name] = unit_of_name(name)
    # Give a clock gate the unit of most registers on its clock
    for name in cells:
        if kinds[name] != "clock gate":
            continue
        owners = collections.Counter()
        frontier = [cells[name][1].get("GCLK")]
        seen_nets = set()
        while frontier:
            net = frontier.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for load, load_pin in loads.get(net, []):
                if kinds[load] in ("clock tree", "clock gate") and load_pin != "GATE":
                    frontier.extend(n for p, n in cells[load][1].items() if p in OUTPUT_PINS)
                elif load_pin in CLOCK_PINS:
                    owners[unit_of_name(load)] += 1
        unit[name] = owners.most_common(1)[0][0] if owners else unit_of_name(name)
    sys.setrecursionlimit(1000000)

    def reach(name, seen):
        if name in unit:
            return unit[name]
        if name in seen:
            return None
        seen.add(name)
        votes = collections.Counter()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(net, []):
                target = reach(load, seen)
                if target:
                    votes[target] += 1
            if net in ports:
                for prefix, port_unit in port_units:
                    if net.startswith(prefix):
                        votes[port_unit] += 1
        result = votes.most_common(1)[0][0] if votes else unit_of_name(name)
        unit[name] = result
        return result

    for name in cells:
        reach(name, set())

    # Clock pin cost of a register, from the spare flops, which are clocked every cycle with quiet data
    spare_flops = [name for name, (cell, pins) in cells.items() if kinds[name] == "spare" and "dfrbp" in cell]
    per_flop_clock = None
    if spare_flops:
        per_flop_clock = sum(float(power[name]["total_w"]) for name in spare_flops) / len(spare_flops)

    by_kind = collections.Counter()
    count_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    leakage = 0.0
    register_clock = 0.0
    register_clock_by_unit = collections.Counter()
    for name, (cell, pins) in cells.items():
        row = power[name]
        total = float(row["total_w"])
        leakage += float(row["leakage_w"])
        kind = kinds[name]
        by_kind[kind] += total
        count_kind[kind] += 1
        by_unit[unit[name]][kind] += total
        if kind in ("register", "spare") and "dfrbp" in cell and per_flop_clock is not None:
            rate = activity.get(f"{name.replace('/', '.')}.CLK", (clock_rate,))[0] / clock_rate
            part = min(total, per_flop_clock * rate)
            register_clock += part
            register_clock_by_unit[unit[name]] += part

    total_power = sum(by_kind.values())
    print(f"\n{args.level}: {total_power * 1e3:.2f} mW in {len(cells)} cells, leakage {leakage * 1e3:.3f} mW")
    print(f"\n{'kind':22s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:22s} {count_kind[kind]:7d} {value * 1e3:8.3f} {value / total_power * 100:5.1f}%")
    if per_flop_clock is not None:
        print(f"\nregister clock pins: {register_clock * 1e3:.3f} mW "
              f"({per_flop_clock * 1e6:.2f} uW a register clocked every cycle, from {len(spare_flops)} spare flops)")
        print(f"register data and outputs: {(by_kind['register'] - (register_clock - sum(float(power[n]['total_w']) for n in spare_flops))) * 1e3:.3f} mW")

    print(f"\n{'unit':24s} {'mW':>8s} {'registers':>10s} {'reg clock':>10s} {'logic':>8s} {'tree+gates':>11s} {'sram':>7s}")
    for name, kinds_power in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        value = sum(kinds_power.values())
        print(f"{name:24s} {value * 1e3:8.3f} {(kinds_power['register'] + kinds_power['spare']) * 1e3:10.3f} "
              f"{register_clock_by_unit[name] * 1e3:10.3f} {(kinds_power['combinational'] + kinds_power['hold delay']) * 1e3:8.3f} "
              f"{(kinds_power['clock tree'] + kinds_power['clock gate']) * 1e3:11.3f} {kinds_power['sram'] * 1e3:7.3f}")

    # Clock gates: their enables and registers, through any gate behind them
    gates = []
    gated_all = set()
    gated_by_unit = collections.defaultdict(set)
    for name, (cell, pins) in cells.items():
        if kinds[name] != "clock gate":
            continue
        enable = activity.get(f"{name.replace('/', '.')}.GATE", (0.0, 0.0))
        gated = set()
        frontier = [pins.get("GCLK")]
        while frontier:
            net = frontier.pop()
            for load, load_pin in loads.get(net, []):
                if kinds[load] in ("clock tree", "clock gate") and load_pin != "GATE":
                    frontier.extend(n for p, n in cells[load][1].items() if p in OUTPUT_PINS)
                elif load_pin in CLOCK_PINS:
                    gated.add(load)
        owners = collections.Counter(unit_of_name(load) for load in gated)
        gates.append((name, owners.most_common(1)[0][0] if owners else unit[name], enable[1], len(gated)))
        gated_all.update(gated)
        gated_by_unit[gates[-1][1]].update(gated)
    flops = [name for name in cells if kinds[name] == "register" and "dfrbp" in cells[name][0]]
    behind = len(gated_all)
    if flops:
        print(f"\nclock gates: {len(gates)}, registers behind them {behind} of {len(flops)} ({behind / len(flops) * 100:.1f}%)")
    gate_units = collections.defaultdict(list)
    for name, gate_unit, rate, count in gates:
        gate_units[gate_unit].append((rate, count))
    if gates:
        print(f"{'unit':24s} {'gates':>6s} {'registers':>10s} {'enable mean':>12s} {'min':>6s} {'max':>6s}")
        for name, items in sorted(gate_units.items(), key=lambda item: -len(item[1])):
            weights = sum(count for rate, count in items) or 1
            mean = sum(rate * count for rate, count in items) / weights
            print(f"{name:24s} {len(items):6d} {len(gated_by_unit[name]):10d} {mean:12.3f} "
                  f"{min(r for r, c in items):6.3f} {max(r for r, c in items):6.3f}")
    if args.gates:
        with open(args.gates, "w") as handle:
            handle.write(f"# Clock gates of the {args.level}, written by scripts/power_breakdown.py from {args.signoff}: enable rate (share of cycles) and registers clocked\n")
            handle.write("gate\tunit\tenable_rate\tregisters\n")
            for name, gate_unit, rate, count in sorted(gates):
                handle.write(f"{name}\t{gate_unit}\t{rate:.4f}\t{count}\n")

    # Memory ports
    memories = [name for name in cells if kinds[name] == "sram"]
    if memories:
        print(f"\n{'memory':48s} {'mW':>7s} " + " ".join(f"{p:>7s}" for p in ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN")))
        for name in sorted(memories):
            rates = []
            for pin in ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"):
                value = activity.get(f"{name}.{pin}")
                rates.append(f"{value[1]:7.3f}" if value else f"{'-':>7s}")
            print(f"{name:48s} {float(power[name]['total_w']) * 1e3:7.3f} " + " ".join(rates))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"level": args.level, "total_mw": total_power * 1e3, "leakage_mw": leakage * 1e3,
                       "kinds_mw": {k: v * 1e3 for k, v in by_kind.items()},
                       "register_clock_mw": register_clock * 1e3,
                       "units_mw": {k: {kk: vv * 1e3 for kk, vv in v.items()} for k, v in by_unit.items()},
                       "gates": len(gates), "registers_behind_gates": behind, "registers": len(flops)},
                      handle, indent=1)


if __name__ == "__main__":
    main()
