#!/usr/bin/env python3
"""Lane port groups of a flat timing run as reStructuredText tables."""
import sys
from collections import defaultdict

# Read the bus rows and the insertion of every session
report = sys.argv[1] if len(sys.argv) > 1 else "build/flat/flat_timing.rpt"
session = None
rows = defaultdict(dict)
insertion = {}
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("== "):
            session = fields[1]
        elif fields and fields[0] == "bus" and session:
            instance, bus, direction, interface = fields[1:5]
            budget, budget_min, late, early, bits, over = fields[5], fields[6], fields[7], fields[8], fields[11], fields[12]
            rows[session][(instance, interface, direction, bus)] = (budget, budget_min, late, early, bits, over)
        elif fields and fields[0] == "figure" and session and fields[1].startswith("insertion_"):
            insertion[(session, fields[1])] = fields[2]
if not rows:
    sys.exit(f"flat_table: no bus rows in {report}")


def worst(values, pick):
    numbers = [float(value) for value in values if value != "-"]
    return f"{pick(numbers):.3f}" if numbers else "-"


# Group the buses of each budget entry and take the latest at slow and the earliest at fast
for mode in ("func", "shift"):
    slow = rows.get(f"{mode}/slow")
    fast = rows.get(f"{mode}/fast")
    if not slow or not fast:
        sys.exit(f"flat_table: {mode} mode lacks a slow or a fast session in {report}")
    groups = defaultdict(list)
    for key in slow:
        instance, interface, direction, bus = key
        groups[(instance, interface, direction)].append(key)
    print(f"{mode} mode, insertion {insertion.get((mode + '/slow', 'insertion_min_ns'))} to "
          f"{insertion.get((mode + '/slow', 'insertion_max_ns'))} ns slow, "
          f"{insertion.get((mode + '/fast', 'insertion_min_ns'))} to "
          f"{insertion.get((mode + '/fast', 'insertion_max_ns'))} ns fast")
    print()
    rule = "========  =============  ======  ==============  ============  ============  =====  ====="
    print(rule)
    print("Instance  Interface      Dir     Budget (ns)     Latest, slow  Earliest,     Bits   Over")
    print("                                 latest, early   (ns)          fast (ns)")
    print(rule)
    for (instance, interface, direction), keys in sorted(groups.items()):
        budget, budget_min = slow[keys[0]][0], slow[keys[0]][1]
        late = worst([slow[key][2] for key in keys], max)
        early = worst([fast[key][3] for key in keys if key in fast], min)
        bits = sum(int(slow[key][4]) for key in keys)
        over = sum(int(slow[key][5]) for key in keys) + sum(int(fast[key][5]) for key in keys if key in fast)
        print(f"{instance:<8}  {interface:<13}  {direction.replace('input', 'in').replace('output', 'out'):<6}  {budget + ', ' + budget_min:<14}  "
              f"{late:<12}  {early:<12}  {bits:<5}  {over}")
    print(rule)
    print()
