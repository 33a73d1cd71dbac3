#!/usr/bin/env python3
"""Summarize nextpnr seed runs: every clock against its constraint, hold, crossings and resources."""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

from crossings import interconnect_delays
from tile_config import conflicts

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]

# Nets that nextpnr routes as clocks but that carry a register's output: the
# composite reset leaves its synchronizer through a global buffer, so nextpnr
# does not time its release. The route into the buffer is read from the SDF and
# kept under 4.0 ns: the release is launched on a comp_clk edge and must reach
# every flop, through a global net like comp_clk's own, before the next edge
# (8.14 ns less clock-to-output, recovery and the two nets' insertion difference).
RELEASE_ROUTES = [("comp_reset_buffer", "CLKI", 4.0)]

# The start-up probes' reference samples must meet their bound on every seed
# that a release reports, not only on the seeds that meet timing.
PROBE_METHOD = "reference sample"


def probe_routes(crossing_lines):
    """(sink, pin, delay, bound) of each probe reference sample in crossings.py's table."""
    found = []
    for line in crossing_lines:
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if len(cells) != 10 or not cells[2].startswith(PROBE_METHOD):
            continue
        if cells[7] == "-":
            raise ValueError(f"probe reference sample {cells[4]}.{cells[5]} has no routed delay")
        found.append((cells[4], cells[5], float(cells[7]), float(cells[9])))
    return found


def probe_misses(folder, probes):
    return [f"{folder}: probe reference route {sink}.{pin} {delay:.3f} ns over {bound} ns"
            for sink, pin, delay, bound in probes if delay > bound]


def seed_result(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return None, [f"{folder}: no report.json"]
    with open(report) as f:
        data = json.load(f)
    problems = []
    if not data.get("fmax"):
        problems.append(f"{folder}: report has no clocks")
    clocks = {}
    for clock, figures in data.get("fmax", {}).items():
        achieved, target = figures["achieved"], figures["constraint"]
        clocks[clock] = (achieved, target)
        if achieved < target:
            problems.append(f"{folder}: {clock} {achieved:.2f} MHz < {target:.2f} MHz")
    hold = None
    sdf = os.path.join(folder, "routed.sdf")
    if os.path.isfile(sdf):
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "hold_check.py"), sdf],
                             capture_output=True, text=True)
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()
        hold = last
        if run.returncode != 0:
            problems.append(f"{folder}: hold: {last}")
    else:
        problems.append(f"{folder}: no routed.sdf for the hold check")
    log = os.path.join(folder, "nextpnr.log")
    runtime = None
    if os.path.isfile(log):
        text = open(log).read()
        if "Program finished normally" not in text:
            problems.append(f"{folder}: nextpnr did not finish normally")
        # nextpnr goes on after some errors, a failed validity check of a fixed cell among them
        for line in re.findall(r"^ERROR: .*", text, re.MULTILINE):
            problems.append(f"{folder}: nextpnr: {line.strip()}")
        # a constraint on a net that does not exist is only a warning in nextpnr
        for line in re.findall(r".*does not exist in design.*", text):
            problems.append(f"{folder}: {line.strip()}")
        times = re.findall(r"Info: (Router1|Router2) time ([\d.]+)s", text)
        runtime = f"{times[-1][0]} {float(times[-1][1]):.0f} s" if times else None
    else:
        problems.append(f"{folder}: no nextpnr.log")
    releases = []
    if os.path.isfile(sdf):
        try:
            arcs = interconnect_delays(sdf)
        except ValueError as error:
            arcs = {}
            problems.append(f"{folder}: {error}")
        for cell, pin, limit in RELEASE_ROUTES:
            value = max((delay for (_, sink, sink_pin), delay in arcs.items() if (sink, sink_pin) == (cell, pin)),
                        default=None)
            if value is None:
                problems.append(f"{folder}: no routed delay into {cell}/{pin} in the SDF")
            else:
                releases.append(f"{cell}/{pin} {value:.3f} ns (bound {limit} ns)")
                if value > limit:
                    problems.append(f"{folder}: release route into {cell}/{pin} {value:.3f} ns over {limit} ns")
    configs = glob.glob(os.path.join(folder, "*.config"))
    if len(configs) != 1:
        problems.append(f"{folder}: {len(configs)} routed configurations, expected one")
    else:
        try:
            for tile, setting, seen in conflicts(configs[0]):
                problems.append(f"{folder}: tile {tile} sets {setting} to {' and '.join(seen)}")
        except ValueError as error:
            problems.append(f"{folder}: {error}")
    crossings = None
    probes = []
    routed = os.path.join(folder, "routed.json")
    if os.path.isfile(routed) and os.path.isfile(sdf):
        list_path = os.path.join(os.path.dirname(__file__), "..", "constraints", "crossings.tsv")
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "crossings.py"),
                              "--routed", routed, "--report", report, "--sdf", sdf, "--list", list_path],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("crossings:")]
        crossings = lines[-1] if lines else run.stderr.strip()
        try:
            probes = probe_routes(run.stdout.splitlines())
        except ValueError as error:
            problems.append(f"{folder}: {error}")
        if not probes:
            problems.append(f"{folder}: no probe reference sample in the crossing table")
        if run.returncode != 0:
            problems += [f"{folder}: {line}" for line in lines] or [f"{folder}: crossings: {crossings}"]
    else:
        problems.append(f"{folder}: no routed.json or routed.sdf for the crossing check")
    util = {k: v for k, v in data.get("utilization", {}).items() if k in RESOURCES}
    return {"clocks": clocks, "hold": hold, "crossings": crossings, "releases": releases, "util": util,
            "runtime": runtime, "probes": probes}, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--committed", default=None, help="folder of the committed seed (first by default)")
    args = parser.parse_args()

    committed = args.committed or args.folders[0]
    met = {}
    all_problems = []
    over_bound = []
    for folder in args.folders:
        result, problems = seed_result(folder)
        met[folder] = result is not None and not problems
        all_problems += problems
        print(f"## {folder}: {'met' if met[folder] else 'NOT met'}")
        if result:
            for clock, (achieved, target) in sorted(result["clocks"].items()):
                print(f"  {clock:40s} {achieved:8.2f} MHz  (constraint {target:.2f})")
            print(f"  hold: {result['hold']}")
            print(f"  {result['crossings']}")
            for line in result["releases"]:
                print(f"  buffered release: {line}")
            for sink, pin, delay, bound in result["probes"]:
                print(f"  probe reference route: {sink}.{pin} {delay:.3f} ns (bound {bound} ns)")
            over_bound += probe_misses(folder, result["probes"])
            print(f"  route time: {result['runtime'] or 'not found in the log'}")
            for k, v in result["util"].items():
                print(f"  {k:14s} {v['used']:6d} / {v['available']}")
    for p in all_problems:
        print("pnr: " + p)
    others = [f for f in args.folders if f != committed]
    # every seed must route to completion, whether or not it meets timing
    finished = {f: os.path.isfile(os.path.join(f, "report.json")) for f in args.folders}
    for folder, done in finished.items():
        if not done:
            print(f"pnr: {folder} did not finish routing")
    for miss in over_bound:
        print("pnr: " + miss)
    ok = all(finished.values()) and met.get(committed, False) and (not others or any(met[f] for f in others))
    ok = ok and not over_bound
    print(f"pnr: committed seed {'met' if met.get(committed) else 'not met'}, "
          f"{sum(met[f] for f in others)} of {len(others)} other seeds met, "
          f"probe reference routes {'within' if not over_bound else 'over'} their bound on every seed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
