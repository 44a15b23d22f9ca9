#!/usr/bin/env python3
# Port trace comparison

import argparse
import os
import sys


class TraceError(Exception):
    pass


def read_header(path, side, instance):
    if not os.path.isfile(path):
        raise TraceError(f"missing trace, {instance} in {side}")
    if os.path.getsize(path) == 0:
        raise TraceError(f"empty trace, {instance} in {side}")
    with open(path) as trace:
        words = trace.readline().split()
    if len(words) < 3 or words[0] != "ports" or words[1] != instance:
        raise TraceError(f"no port header, {instance} in {side}")
    try:
        return [(name, int(width)) for name, width in (word.split(":") for word in words[2:])]
    except ValueError:
        raise TraceError(f"bad port header, {instance} in {side}") from None


def check_lines(path, side, instance, line_length, expected):
    # Count the whole lines up to the end line, so that a trace cut short or torn shows
    cycles = 0
    end = None
    with open(path) as trace:
        trace.readline()
        for line in trace:
            if not line.endswith("\n"):
                break
            if end is not None:
                return cycles, f"lines after the end line, {instance} in {side}"
            if line.startswith("end "):
                words = line.split()
                if len(words) != 2 or not words[1].isdigit():
                    return cycles, f"bad end line, {instance} in {side}"
                end = int(words[1])
            elif len(line) != line_length:
                return cycles, f"torn line at cycle {cycles + 1}, {instance} in {side}"
            else:
                cycles += 1
    if end is None:
        return cycles, f"trace cut short, {instance} in {side} stops after {cycles} cycles with no end line"
    if end != cycles:
        return cycles, f"trace cut short, {instance} in {side} holds {cycles} of its {end} cycles"

    # Hold the trace to the cycles that its own testbench counted
    if expected is not None and cycles != expected:
        return cycles, f"trace cut short, {instance} in {side} holds {cycles} cycles, the testbench counted {expected}"
    return cycles, None


def bit_list(base_value, new_value):
    difference = int(base_value, 16) ^ int(new_value, 16)
    bits = [bit for bit in range(difference.bit_length()) if difference >> bit & 1]
    text = ", ".join(str(bit) for bit in bits[:4])
    if len(bits) > 4:
        text += f" and {len(bits) - 4} more"
    return ("bit " if len(bits) == 1 else "bits ") + text


def first_difference(base_path, new_path, ports, cycles):
    with open(base_path) as base, open(new_path) as new:
        base.readline()
        new.readline()
        for cycle in range(1, cycles + 1):
            base_line = base.readline()
            new_line = new.readline()
            if base_line != new_line:
                for (name, _), base_value, new_value in zip(ports, base_line.split(), new_line.split()):
                    if base_value != new_value:
                        return cycle, name, base_value, new_value
    return None


def compare(arguments):
    instances = arguments.instances.split(",")
    expected = {"base": arguments.base_cycles, "new": arguments.new_cycles}
    cycles = {}
    differences = []
    problems = []
    for order, instance in enumerate(instances):
        paths = {side: os.path.join(folder, instance + ".trace")
                 for side, folder in (("base", arguments.base), ("new", arguments.new))}
        ports = {side: read_header(paths[side], side, instance) for side in paths}
        if ports["base"] != ports["new"]:
            raise TraceError(f"port lists differ, {instance}")
        line_length = sum((width + 3) // 4 + 1 for _, width in ports["base"])
        counts = {}
        whole = True
        for side in paths:
            counts[side], problem = check_lines(paths[side], side, instance, line_length, expected[side])
            if problem:
                problems.append(problem)
                whole = False

        # Compare the whole lines that both traces hold
        difference = first_difference(paths["base"], paths["new"], ports["base"], min(counts.values()))
        if difference is not None:
            differences.append((difference[0], order, instance) + difference[1:])
        elif whole and counts["base"] != counts["new"]:
            differences.append((min(counts.values()) + 1, order, instance, None,
                                f"{counts['base']} cycles", f"{counts['new']} cycles"))
        cycles[instance] = counts["base"]

    lines = []
    if differences:
        cycle, _, instance, port, base_value, new_value = min(differences)
        if port is None:
            lines.append(f"lengths differ in {instance}, equal up to cycle {cycle - 1}: "
                         f"base {base_value}, new {new_value}")
        else:
            lines.append(f"first difference at cycle {cycle} in {instance}, port {port} "
                         f"({bit_list(base_value, new_value)}): base {base_value}, new {new_value}")
    lines += problems
    if lines:
        return False, "\n".join(lines)
    count = len(instances)
    return True, f"equal over {max(cycles.values())} cycles in {count} instance{'s' if count > 1 else ''}"


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two runs cycle by cycle.")
    parser.add_argument("--base", required=True, help="trace folder of the base run")
    parser.add_argument("--new", required=True, help="trace folder of the new run")
    parser.add_argument("--instances", required=True, help="instance paths, separated by commas")
    parser.add_argument("--base-cycles", type=int, help="cycles that the base run's testbench counted")
    parser.add_argument("--new-cycles", type=int, help="cycles that the new run's testbench counted")
    arguments = parser.parse_args()
    try:
        equal, text = compare(arguments)
    except TraceError as error:
        equal, text = False, str(error)
    print(text)
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
