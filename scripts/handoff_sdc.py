#!/usr/bin/env python3
"""Written constraints timed in OpenSTA"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

WORST = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)$")
PROGRESS = re.compile(r"^time_sdc: (read the design|read the constraints and parasitics|done)$")
CHECKS = (("setup", "max"), ("hold", "min"))


class Session:
    def __init__(self, name, build, written, libraries, lane_views):
        self.name = name
        self.level, self.mode, self.corner = name.split("/")
        self.sdc = f"{written}/{self.level}_{self.mode}.sdc"
        self.netlist = f"{build}/{self.level}/final/{self.level}.v"
        self.spef = f"{build}/signoff/{self.level}/parasitics/{self.corner}.spef"
        self.report = f"{build}/signoff/{self.level}/report.json"
        self.libraries = list(libraries.get(self.corner, []))
        if self.level == "tracker" and self.corner in lane_views:
            self.libraries.append(lane_views[self.corner])
        self.log = f"{written}/logs/time_{self.level}_{self.mode}_{self.corner}.log"
        self.slack = {}
        self.signed = {}

    def inputs(self):
        return [self.sdc, self.netlist, self.spef, self.report, *self.libraries]


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def run_session(session, sta, script, seconds):
    environment = dict(os.environ, TIME_SDC_LIBS=" ".join(session.libraries), TIME_SDC_NETLIST=session.netlist,
                       TIME_SDC_TOP=session.level, TIME_SDC_SDC=session.sdc, TIME_SDC_SPEF=session.spef)
    with open(session.log, "w") as log:
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
            return result.returncode
        except subprocess.TimeoutExpired:
            return f"no result after {seconds} s"
        except OSError as error:
            return str(error)


def read_log(session):
    """The worst slacks of a session's log, and its problems"""
    problems = []
    seen = set()
    with open(session.log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = WORST.match(line)
            if match:
                side = match.group(1)
                if side in session.slack:
                    problems.append(f"{session.name}: second worst {side} slack at {session.log}:{number}")
                session.slack[side] = float(match.group(2))
                continue
            match = PROGRESS.match(line)
            if match:
                seen.add(match.group(1))
                continue
            problems.append(f"{session.name}: unparsed line {session.log}:{number}: {line[:160]}")
    for step in ("read the design", "read the constraints and parasitics", "done"):
        if step not in seen:
            problems.append(f"{session.name}: no '{step}' in {session.log}")
    for check, side in CHECKS:
        if side not in session.slack:
            problems.append(f"{session.name}: no worst {check} slack in {session.log}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder with the netlists and the sign-off runs")
    parser.add_argument("--written", default="build/handoff_sdc", help="folder of the written constraints")
    parser.add_argument("--sessions", required=True, help="LEVEL/MODE/CORNER words, one a session")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="Liberty files of a corner, cells first")
    parser.add_argument("--lane-view", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the lane's Liberty view of a corner, for the tracker")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default="flow/handoff/time_sdc.tcl")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", default="build/handoff_sdc/check.rpt")
    arguments = parser.parse_args()
    start = time.time()

    libraries = {corner: files.split() for corner, files in arguments.libs}
    lane_views = dict(arguments.lane_view)
    sessions = [Session(name, arguments.build, arguments.written, libraries, lane_views)
                for name in arguments.sessions.split()]
    failed = arguments.out + ".failed"
    for path in (arguments.out, failed):
        if os.path.exists(path):
            os.remove(path)

    def fail(problems):
        for problem in problems:
            print(f"handoff_sdc: FAIL, {problem}")
        verdict = f"FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}"
        print(f"handoff_sdc: {verdict}")
        with open(failed, "w") as handle:
            handle.write("# Written constraints timed in OpenSTA\n")
            handle.writelines(f"problem {problem}\n" for problem in problems)
            handle.write(f"verdict {verdict}\n")
        sys.exit(1)

    # Check that every input is there
    problems = [] if sessions else ["no session to time"]
    for session in sessions:
        if session.level not in ("lane", "tracker") or session.mode not in ("func", "shift") or not session.libraries:
            problems.append(f"{session.name}: unknown level, mode or corner")
            continue
        for path in session.inputs():
            if not os.path.isfile(path):
                problems.append(f"{session.name}: {path} is missing")
            elif os.path.getsize(path) == 0:
                problems.append(f"{session.name}: {path} is empty")
    if not os.path.isfile(arguments.script):
        problems.append(f"{arguments.script} is missing")
    if problems:
        fail(sorted(set(problems)))

    # Read the sign-off figures of every session
    for session in sessions:
        try:
            with open(session.report) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            problems.append(f"{session.name}: {session.report} cannot be read ({error})")
            continue
        for check, side in CHECKS:
            key = f"{check}_slack_{session.mode}_{session.corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                problems.append(f"{session.name}: no figure {key} in {session.report}")
            else:
                session.signed[side] = float(figures[key])
    if problems:
        fail(problems)

    # Time every session in OpenSTA, a few at a time
    os.makedirs(f"{arguments.written}/logs", exist_ok=True)
    print(f"handoff_sdc: {len(sessions)} session{'s' if len(sessions) != 1 else ''} in {arguments.sta}, "
          f"{min(arguments.jobs, len(sessions))} at a time, "
          f"against the sign-off within {arguments.tolerance_ps:g} ps")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_session, session, arguments.sta, arguments.script, arguments.timeout): session
                   for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            status = future.result()
            found = read_log(session)
            if status != 0:
                found.insert(0, f"{session.name}: {arguments.sta} ended with {status}, log {session.log}")
            summary = ", ".join(f"{check} {session.slack[side]:.6f} ns "
                                f"({(session.slack[side] - session.signed[side]) * 1000:+.3f} ps)"
                                for check, side in CHECKS if side in session.slack)
            print(f"handoff_sdc: {session.name}: {summary or 'no slack'}{', FAIL' if found else ''}")
            problems += found
    if problems:
        fail(problems)

    # Judge the worst of each level and mode over the corners
    # A written file holds one reference pin for each port budget, the slow corner's, where the
    # sign-off picks one at each corner, so single corners may differ by more than the bar.
    groups = {}
    for session in sessions:
        groups.setdefault((session.level, session.mode), []).append(session)
    for (level, mode), members in sorted(groups.items()):
        for check, side in CHECKS:
            timed = min(session.slack[side] for session in members)
            signed = min(session.signed[side] for session in members)
            difference = (timed - signed) * 1000
            if abs(difference) > arguments.tolerance_ps:
                problems.append(f"{level} {mode}: worst {check} slack {timed:.6f} ns differs from the sign-off's "
                                f"{signed:.6f} ns by {difference:+.3f} ps")
    if problems:
        fail(problems)

    # Write the report
    largest = max(abs(session.slack[side] - session.signed[side]) * 1000 for session in sessions for _, side in CHECKS)
    largest_worst = max(abs(min(one.slack[side] for one in members) - min(one.signed[side] for one in members)) * 1000
                        for members in groups.values() for _, side in CHECKS)
    lines = ["# Written constraints timed in OpenSTA",
             "# Worst slacks in ns, and OpenSTA less the sign-off in ps",
             f"#     {'level':<8} {'mode':<6} {'corner':<16} {'check':<6} {'OpenSTA':>10} {'sign-off':>10} {'difference':>10}"]
    for session in sorted(sessions, key=lambda one: (one.level, one.mode, one.corner)):
        for check, side in CHECKS:
            lines.append(f"slack {session.level:<8} {session.mode:<6} {session.corner:<16} {check:<6} "
                         f"{session.slack[side]:>10.6f} {session.signed[side]:>10.6f} "
                         f"{(session.slack[side] - session.signed[side]) * 1000:>10.3f}")
    lines += ["", "# Worst of each level and mode over the corners timed, which the bar judges"]
    for (level, mode), members in sorted(groups.items()):
        for check, side in CHECKS:
            timed = min(session.slack[side] for session in members)
            signed = min(session.signed[side] for session in members)
            lines.append(f"worst {level:<8} {mode:<6} {f'{len(members)} corners':<16} {check:<6} "
                         f"{timed:>10.6f} {signed:>10.6f} {(timed - signed) * 1000:>10.3f}")
    lines += ["", "# Files read, with their sha256"]
    for path in sorted({path for session in sessions for path in session.inputs()} | {arguments.script}):
        lines.append(f"input {file_sha256(path)} {path}")
    verdict = (f"PASS, {len(sessions)} session{'s' if len(sessions) != 1 else ''}, the worst slack of each level and mode within "
               f"{arguments.tolerance_ps:g} ps of the sign-off (largest {largest_worst:.3f} ps), at single corners "
               f"{largest:.3f} ps at the most")
    lines += ["", f"verdict {verdict}", ""]
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(arguments.out + ".new", arguments.out)
    print(f"handoff_sdc: {verdict} ({time.time() - start:.0f} s), report in {arguments.out}")


if __name__ == "__main__":
    main()
