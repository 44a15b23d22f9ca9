#!/usr/bin/env python3
# Port trace comparison

import argparse
import os
import sys


class TraceError(Exception):
    pass


class Row:
    def __init__(self, instance, port, condition, explanation):
        self.instance = instance
        self.port = port
        self.condition = condition
        self.explanation = explanation
        self.first = None
        self.count = 0

    def place(self):
        where = f"{self.instance}, port {self.port}"
        if self.condition:
            where += f" when {self.condition[0]} is {self.condition[1]:x}"
        return where


def read_table(path, run):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "run":
                continue
            if len(fields) != 5 or not all(field.strip() for field in fields):
                raise TraceError(f"bad table line {number} in {path}, which needs five fields "
                                 "separated by tabs")
            name, instance, port, when, explanation = (field.strip() for field in fields)
            condition = None
            if when != "-":
                signal, _, value = when.partition("=")
                try:
                    condition = (signal, int(value, 16))
                except ValueError:
                    raise TraceError(f"bad condition {when} in table line {number} of {path}") from None
            if name == run:
                rows.append(Row(instance, port, condition, explanation))
    return rows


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


def check_lines(path, side, instance, line_length, expected, stopped):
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

    # A testbench that fails ends on $fatal, which skips the monitor's final block
    if end is None and stopped:
        if expected is not None and cycles != expected:
            return cycles, f"trace cut short, {instance} in {side} holds {cycles} cycles, the testbench counted {expected}"
        return cycles, None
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


def describe(cycle, instance, ports, base_values, new_values, changed):
    name = changed[0]
    index = [port for port, _ in ports].index(name)
    text = (f"cycle {cycle} in {instance}, port {name} ({bit_list(base_values[index], new_values[index])}): "
            f"base {base_values[index]}, new {new_values[index]}")
    if len(changed) > 1:
        text += ", and " + ", ".join(changed[1:])
    return text


def scan(base_path, new_path, instance, ports, cycles, rows):
    # Give each differing cycle to the rows that allow every port that differs in it
    names = [name for name, _ in ports]
    for row in rows:
        if row.port not in names or row.condition and row.condition[0] not in names:
            raise TraceError(f"table names a port that {instance} does not have, in {row.place()}")
    first_expected = None
    with open(base_path) as base, open(new_path) as new:
        base.readline()
        new.readline()
        for cycle in range(1, cycles + 1):
            base_line = base.readline()
            new_line = new.readline()
            if base_line == new_line:
                continue
            base_values = base_line.split()
            new_values = new_line.split()
            changed = [name for name, old, value in zip(names, base_values, new_values) if old != value]
            allowed = []
            for name in changed:
                matches = [row for row in rows if row.port == name and (
                    row.condition is None
                    or int(base_values[names.index(row.condition[0])], 16) == row.condition[1]
                    and int(new_values[names.index(row.condition[0])], 16) == row.condition[1])]
                if not matches:
                    break
                allowed.append(matches[0])
            else:
                for row in set(allowed):
                    row.count += 1
                    if row.first is None:
                        row.first = cycle
                if first_expected is None:
                    first_expected = (cycle, describe(cycle, instance, ports, base_values, new_values, changed),
                                      allowed[0].explanation, changed)
                continue
            return first_expected, (cycle, describe(cycle, instance, ports, base_values, new_values, changed),
                                    changed)
    return first_expected, None


def compare(arguments):
    instances = arguments.instances.split(",")
    expected = {"base": arguments.base_cycles, "new": arguments.new_cycles}
    stopped = {"base": arguments.base_failed, "new": False}
    rows = read_table(arguments.expected, arguments.run) if arguments.expected else []
    for row in rows:
        if row.instance not in instances:
            raise TraceError(f"table names {row.instance} for {arguments.run}, which is not traced in this run")
    cycles = {}
    short = []
    expected_seen = []
    unexpected = []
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
            counts[side], problem = check_lines(paths[side], side, instance, line_length, expected[side],
                                                stopped[side])
            if problem:
                problems.append(problem)
                whole = False

        # Compare the whole lines that both traces hold
        common = min(counts.values())
        first_expected, first_unexpected = scan(paths["base"], paths["new"], instance, ports["base"], common,
                                                [row for row in rows if row.instance == instance])
        if first_expected:
            expected_seen.append(first_expected[:1] + (order,) + first_expected[1:])
        if first_unexpected:
            unexpected.append(first_unexpected[:1] + (order, instance) + first_unexpected[1:])
        elif whole and counts["base"] != counts["new"]:
            if stopped["base"] and counts["base"] < counts["new"]:
                short.append((instance, counts["base"], counts["new"]))
            else:
                unexpected.append((common + 1, order, instance,
                                   f"lengths differ in {instance}, equal up to cycle {common}: "
                                   f"base {counts['base']} cycles, new {counts['new']} cycles", []))
        cycles[instance] = common

    # Sum up as the result lines and a row of the run table
    count = len(instances)
    span = f"{max(cycles.values())} cycles in {count} instance{'s' if count > 1 else ''}"
    first = min(expected_seen) if expected_seen else None
    missing = [row for row in rows if row.first is None]
    lines = []
    if unexpected:
        cycle, _, instance, text, changed = min(unexpected)
        if not changed:
            lines.append(text)
        elif first is None or cycle < first[0]:
            lines.append(f"first difference at {text}")
        else:
            lines.append(f"unexpected difference at {text}, after the expected ones from cycle {first[0]}")
        summary = ["unexpected", str(cycle), instance, ",".join(changed) or "length", "not in the table"]
    elif first and missing:
        lines.append(f"differs from {first[2]}")
        summary = ["missing", str(first[0]), instances[first[1]], ",".join(first[4]),
                   f"no difference for {missing[0].explanation}"]
    elif first:
        lines.append(f"differs as expected from {first[2]}")
        explanations = [first[3]] + sorted({row.explanation for row in rows} - {first[3]})
        summary = ["differs", str(first[0]), instances[first[1]], ",".join(first[4]), " and ".join(explanations)]
    elif rows:
        lines.append(f"expected to differ, but equal over {span}")
        summary = ["missing", "-", "-", "-", "equal, the table expects a difference"]
    else:
        lines.append(f"equal over {span}")
        summary = ["equal", "-", "-", "-", "-"]

    # Give each row of the table with its first cycle, or as missing
    if not unexpected:
        for row in rows:
            if row.first is None:
                lines.append(f"expected difference missing: {row.explanation}, {row.place()} never differs")
            else:
                lines.append(f"{row.explanation}: {row.place()}, from cycle {row.first} in {row.count} cycles")
    if arguments.base_failed and not rows:
        problems.append("base testbench failed in a run that the table expects equal")
    for instance, base_count, new_count in short:
        lines.append(f"{instance} compared over {base_count} of {new_count} cycles, "
                     "where the base testbench stopped")
    lines += problems
    if problems and summary[0] in ("equal", "differs"):
        summary = ["broken", "-", "-", "-", problems[0]]
    if arguments.summary:
        with open(arguments.summary, "a") as output:
            output.write("\t".join([arguments.run, summary[0], str(max(cycles.values()))] + summary[1:]) + "\n")
    return summary[0] in ("equal", "differs"), "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two runs cycle by cycle.")
    parser.add_argument("--base", required=True, help="trace folder of the base run")
    parser.add_argument("--new", required=True, help="trace folder of the new run")
    parser.add_argument("--instances", required=True, help="instance paths, separated by commas")
    parser.add_argument("--base-cycles", type=int, help="cycles that the base run's testbench counted")
    parser.add_argument("--new-cycles", type=int, help="cycles that the new run's testbench counted")
    parser.add_argument("--run", default="", help="name of the run in the table of expected differences")
    parser.add_argument("--expected", help="table of expected differences")
    parser.add_argument("--base-failed", action="store_true",
                        help="the base testbench failed, so its traces may end without their end line")
    parser.add_argument("--summary", help="file to which a tab-separated row for the run table is added")
    arguments = parser.parse_args()
    try:
        equal, text = compare(arguments)
    except (TraceError, OSError) as error:
        equal, text = False, str(error)
        if arguments.summary:
            with open(arguments.summary, "a") as output:
                output.write("\t".join([arguments.run, "broken", "-", "-", "-", "-", text]) + "\n")
    print(text)
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
