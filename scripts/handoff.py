#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

SPEF_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
LIBERTY_CORNERS = (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))
FLAT_SESSIONS = ("func/slow", "func/fast", "shift/slow", "shift/fast")
FLAT_FILES = ("ports.tsv", "setup.rpt", "hold.rpt")
CONSTRAINTS = ("lane_func.sdc", "lane_shift.sdc", "lane_budgets.tcl", "tracker_func.sdc", "tracker_shift.sdc")
WRITTEN = ("lane_func.sdc", "lane_shift.sdc", "tracker_func.sdc", "tracker_shift.sdc")


class View:
    def __init__(self, name, destination, source, target, from_repo=False):
        self.name = name
        self.destination = destination
        self.source = source
        self.target = target
        self.from_repo = from_repo
        self.sha256 = None
        self.size = None


def view_table(build, constraints):
    views = []

    def add(*args, **keywords):
        views.append(View(*args, **keywords))

    # Lane
    add("lane database", "lane/lane.odb", f"{build}/signoff/lane/layout/final.odb", "make signoff")
    add("lane layout (DEF)", "lane/lane.def", f"{build}/lane/final/lane.def", "make lane-final")
    add("lane GDS", "lane/lane.gds", f"{build}/lane/final/lane.gds", "make lane-final")
    add("lane abstract (LEF)", "lane/lane.lef", f"{build}/lane/views_routed/lane.lef", "make lane-routed-views")
    for corner, word in LIBERTY_CORNERS:
        add(f"lane Liberty, {word} corner", f"lane/lane_{corner}.lib", f"{build}/lane/views_routed/lane_{corner}.lib",
            "make lane-routed-views")
    add("lane netlist", "lane/lane.v", f"{build}/lane/final/lane.v", "make lane-final")
    add("lane spare cells as inserted", "lane/spares.tsv", f"{build}/lane/reports/spares.tsv", "make lane-final")
    for corner in SPEF_CORNERS:
        add(f"lane SPEF, {corner}", f"lane/spef/lane_{corner}.spef", f"{build}/signoff/lane/parasitics/{corner}.spef",
            "make signoff")

    # Tracker
    add("tracker database", "tracker/tracker.odb", f"{build}/signoff/tracker/layout/final.odb", "make signoff")
    add("tracker layout (DEF)", "tracker/tracker.def", f"{build}/tracker/final/tracker.def", "make tracker-final")
    add("tracker flat GDS", "tracker/tracker.gds", f"{build}/tracker/final/tracker.gds", "make tracker-final")
    add("tracker netlist", "tracker/tracker.v", f"{build}/tracker/final/tracker.v", "make tracker-final")
    add("tracker spare cells as inserted", "tracker/spares.tsv", f"{build}/tracker/reports/spares.tsv", "make tracker-final")
    for corner in SPEF_CORNERS:
        add(f"tracker SPEF, {corner}", f"tracker/spef/tracker_{corner}.spef",
            f"{build}/signoff/tracker/parasitics/{corner}.spef", "make signoff")

    # Constraints
    for name in CONSTRAINTS:
        add(f"constraints {name}", f"constraints/{name}", f"{constraints}/{name}", "the checkout", from_repo=True)
    for name in WRITTEN:
        add(f"written constraints {name}", f"constraints/written/{name}", f"{build}/handoff_sdc/{name}", "make handoff-sdc")
    add("check of the written constraints", "constraints/written/check.rpt", f"{build}/handoff_sdc/check.rpt",
        "make handoff-sdc")

    # Flat timing
    add("flat timing summary", "timing/flat_timing.rpt", f"{build}/flat/flat_timing.rpt", "make flat-timing")
    for session in FLAT_SESSIONS:
        for name in FLAT_FILES:
            add(f"flat timing {session} {name}", f"timing/{session}/{name}", f"{build}/flat/{session}/{name}",
                "make flat-timing")
    return views


def fail(problems):
    for problem in problems:
        print(f"handoff: FAIL, {problem}")
    print(f"handoff: FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}, nothing handed off")
    sys.exit(1)


def git(root, *words):
    try:
        result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return None
    return result.stdout.strip() if result.returncode == 0 else None


def repo_origin(root, path):
    relative = os.path.relpath(os.path.abspath(path), root)
    commit = git(root, "log", "-1", "--format=%h", "--", relative)
    if not commit:
        return f"{relative}, not committed"
    if git(root, "status", "--porcelain", "--", relative):
        return f"{relative} at {commit}, modified in the working tree"
    return f"{relative} at {commit}"


def copy_view(view, destination):
    before = os.stat(view.source)
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    with open(view.source, "rb") as source, open(destination, "wb") as target:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
            target.write(block)
    after = os.stat(view.source)
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
        return f"{view.name}: {view.source} changed while it was copied, run again once its build is done"
    shutil.copystat(view.source, destination)
    view.sha256 = digest.hexdigest()
    view.size = after.st_size
    return None


def build_key(path, build):
    """A build file as the sign-off report names its inputs, from the build folder down"""
    return os.path.relpath(os.path.abspath(path), os.path.abspath(build))


def report_inputs(path, build):
    with open(path) as handle:
        inputs = json.load(handle).get("inputs", {})
    keys = {}
    for name, digest in inputs.items():
        parts = name.split("/")
        if parts[0] == "build":
            keys["/".join(parts[1:])] = digest
        else:
            keys[name] = digest
    return keys


def sourced_files(views):
    """Absolute paths that the constraint files source, with the files that source them"""
    sourced = {}
    for view in views:
        if not view.from_repo:
            continue
        with open(view.source) as handle:
            for line in handle:
                match = re.match(r"\s*source\s+(/\S+)", line)
                if match:
                    sourced.setdefault(match.group(1), []).append(os.path.basename(view.source))
    return sourced


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def written_check(views):
    """Problems of the OpenSTA check of the written constraints, against the views as copied"""
    report = next(view for view in views if view.destination == "constraints/written/check.rpt")
    read = {}
    verdict = None
    with open(report.source) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "input":
                read[os.path.abspath(words[2])] = words[1]
            elif words and words[0] == "verdict":
                verdict = " ".join(words[1:])
    if not verdict or not verdict.startswith("PASS"):
        return [f"{report.name}: {report.source} has no PASS verdict, run make handoff"]
    problems = []
    for view in views:
        source = os.path.abspath(view.source)
        if view.destination.startswith("constraints/written/") and view is not report and source not in read:
            problems.append(f"{view.name}: {view.source} was not timed by the check in {report.source}, run make handoff")
        elif source in read and read[source] != view.sha256:
            problems.append(f"{view.name}: {view.source} differs from the file that the check in {report.source} "
                            f"timed, run make handoff")
    return problems


def write_note(path, sourced):
    lines = ["Constraints of both levels, one file a mode", "",
             "lane_func.sdc and lane_shift.sdc read lane_budgets.tcl from their own folder, so keep the",
             "three files together. The layout flow's own tracker constraints (tracker_flow.sdc) are left",
             "out, because they replace the lane views' setup checks with the lane budgets.", ""]
    if sourced:
        lines += ["The files also source the sign-off command's SDC helper, which is not copied here:", ""]
        for helper, readers in sorted(sourced.items()):
            digest = file_sha256(helper) if os.path.isfile(helper) else "missing on the collecting machine"
            lines.append(f"  {helper}  sha256 {digest}")
            lines.append(f"    sourced by {', '.join(readers)}")
        lines += ["",
                  "It defines at_mean_arrival, which the constraints use for every port delay. Once the clock",
                  "tree is built, it returns -clock clk -reference_pin with the register clock pin nearest the",
                  "mean arrival, so that port delays count from the mean clock arrival at the registers.",
                  "Before the tree it returns -clock clk alone. Read the SDC files on a machine where that",
                  "helper is installed, or define at_mean_arrival the same way before you read them.", ""]
    lines += ["The folder written/ holds the same constraints as the timer holds them after reading each",
              "mode's SDC on the final netlist at the slow corner, with the clock tree built. Every port delay",
              "there names its reference pin, so the files source nothing and need no helper. Time them with",
              "propagated clocks (the files set them), on-chip variation, and recovery, removal and clock",
              "gating checks on. check.rpt shows OpenSTA's worst setup and hold slack on these files, with",
              "the netlists, SPEF and Liberty views of this hand-off, beside the sign-off's at each corner.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder that holds the views")
    parser.add_argument("--constraints", default="flow/constraints")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/h_handoff", help="folder for the partial copy")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = arguments.build
    views = view_table(build, arguments.constraints)
    start = time.time()

    # Check that every view is there
    print(f"handoff: checking {len(views)} views under {build} and {arguments.constraints}")
    problems = []
    for view in views:
        if not os.path.isfile(view.source):
            problems.append(f"{view.name}: {view.source} is missing, {view.target} writes it")
        elif os.path.getsize(view.source) == 0:
            problems.append(f"{view.name}: {view.source} is empty, {view.target} writes it")
    if problems:
        fail(problems)

    # Check that flat timing read the present sign-off outputs
    flat_oldest = min(os.path.getmtime(view.source) for view in views if view.target == "make flat-timing")
    spef_newest = max(os.path.getmtime(view.source) for view in views if " SPEF, " in view.name)
    if flat_oldest < spef_newest:
        fail([f"flat timing: {build}/flat is older than the sign-off parasitics, run make flat-timing"])

    # Copy every view into a partial folder
    partial = os.path.join(arguments.work, "partial")
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    total = sum(os.path.getsize(view.source) for view in views)
    print(f"handoff: copying {len(views)} files, {total / 1e6:.1f} MB, into {partial}")
    for view in views:
        problem = copy_view(view, os.path.join(partial, view.destination))
        if problem:
            shutil.rmtree(partial, ignore_errors=True)
            fail([problem])

    # Check the layouts and views against the sign-off runs that extracted the parasitics
    # The sign-off report keeps the sha256 of every input that it read, so a SPEF or database of an
    # older layout is caught here even where the file dates look right.
    for level in ("lane", "tracker"):
        report = f"{build}/signoff/{level}/report.json"
        if not os.path.isfile(report):
            problems.append(f"{level} sign-off report: {report} is missing, make signoff writes it")
            continue
        try:
            inputs = report_inputs(report, build)
        except (OSError, ValueError) as error:
            problems.append(f"{level} sign-off report: {report} cannot be read ({error}), run make signoff")
            continue
        compared = 0
        for view in views:
            key = build_key(view.source, build)
            if view.from_repo or key not in inputs:
                continue
            compared += 1
            if inputs[key] != view.sha256:
                problems.append(f"{view.name}: {view.source} differs from the file that the {level} sign-off run "
                                f"read, so its SPEF and database are stale, run make signoff")
        print(f"handoff: {compared} views match the {level} sign-off run's inputs")
        if not compared:
            problems.append(f"{level} sign-off report: {report} names none of the handed-off views, run make signoff")
    if problems:
        shutil.rmtree(partial, ignore_errors=True)
        fail(problems)

    # Check that the written constraints were timed as they are handed off
    problems = written_check(views)
    if problems:
        shutil.rmtree(partial, ignore_errors=True)
        fail(problems)
    print("handoff: the written constraints passed their check in OpenSTA")

    # Note the constraints that differ from those of the sign-off runs
    signed = {}
    for level in ("lane", "tracker"):
        signed.update(report_inputs(f"{build}/signoff/{level}/report.json", build))
    unsigned = set()
    for view in views:
        if not view.from_repo:
            continue
        key = os.path.relpath(os.path.abspath(view.source), root)
        if key in signed and signed[key] != view.sha256:
            print(f"handoff: note, {key} differs from the file that the sign-off run read")
            unsigned.add(view.destination)

    # Write the note on the constraints
    note = View("note on the constraints", "constraints/NOTE.txt", None, None)
    write_note(os.path.join(partial, note.destination), sourced_files(views))
    note.sha256 = file_sha256(os.path.join(partial, note.destination))
    note.size = os.path.getsize(os.path.join(partial, note.destination))

    # Write the manifest
    commit = git(root, "rev-parse", "--short", "HEAD") or "unknown"
    rows = []
    for view in views:
        if view.from_repo:
            origin = repo_origin(root, view.source)
            if view.destination in unsigned:
                origin += ", not the file that the sign-off run read"
        else:
            origin = f"{view.source}, {view.target}"
        rows.append((view.size, view.sha256, view.destination, origin))
    rows.append((note.size, note.sha256, note.destination, "written by scripts/handoff.py"))
    width = max(len(row[2]) for row in rows)
    with open(os.path.join(partial, "MANIFEST.txt"), "w") as handle:
        handle.write(f"# Tracker hand-off, checkout {commit}, collected {time.strftime('%Y-%m-%d %H:%M:%S')}\n")
        handle.write(f"# {'size (bytes)':>12}  {'sha256':<64}  {'file':<{width}}  source\n")
        for size, digest, destination, origin in rows:
            handle.write(f"{size:>14}  {digest}  {destination:<{width}}  {origin}\n")

    # Replace the previous hand-off
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    os.rename(partial, arguments.out)
    print(f"handoff: PASS, {len(rows)} files and MANIFEST.txt in {arguments.out} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
