#!/usr/bin/env python3
"""List the worst register-to-register setup paths of one clock from nextpnr's SDF.

nextpnr prints only the single worst path per clock, which hides the next
ones once that is fixed. This walks the same delay graph as hold_check.py
with the slowest delays and reports the worst endpoints with their launching
register.
"""
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from hold_check import parse, triple, unescape  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", default="$gbuf$comp_clk/CLKO", help="clock source pin as named in the SDF")
    parser.add_argument("--period-ns", type=float, default=8.138)
    parser.add_argument("--worst", type=int, default=40)
    args = parser.parse_args()
    if not os.path.isfile(args.sdf):
        sys.exit(f"setup_paths: {args.sdf} is missing")

    root = parse(open(args.sdf).read())
    preds = defaultdict(list)
    clk_to_q, setups = {}, {}
    for cell in root[1:]:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        instance = ""
        for item in cell[1:]:
            if isinstance(item, list) and item[0] == "INSTANCE":
                instance = unescape(item[1]) if len(item) > 1 else ""
        for item in cell[1:]:
            if not isinstance(item, list):
                continue
            if item[0] == "DELAY":
                for absolute in item[1:]:
                    for entry in absolute[1:]:
                        if entry[0] == "INTERCONNECT":
                            preds[unescape(entry[2])].append((unescape(entry[1]), triple(entry[3])[1]))
                        elif entry[0] == "IOPATH":
                            src = entry[1] if isinstance(entry[1], str) else entry[1][-1]
                            hi = triple(entry[3])[1]
                            if src in ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "WCK"):
                                clk_to_q[f"{instance}/{entry[2]}"] = (f"{instance}/{src}", hi)
                            else:
                                preds[f"{instance}/{entry[2]}"].append((f"{instance}/{src}", hi))
            elif item[0] == "TIMINGCHECK":
                for check in item[1:]:
                    if check[0] == "SETUPHOLD":
                        data = check[1][-1] if isinstance(check[1], list) else check[1]
                        clock = check[2][-1] if isinstance(check[2], list) else check[2]
                        setup = triple(check[3])[1]
                        setups[f"{instance}/{data}"] = (f"{instance}/{clock}", setup)

    clock_of = {}
    for pin in set(p for p, _ in clk_to_q.values()) | set(p for p, _ in setups.values()):
        for src, _ in preds.get(pin, []):
            clock_of[pin] = src

    memo = {}
    sys.setrecursionlimit(100000)

    def arrival(node):
        if node in memo:
            return memo[node]
        memo[node] = (float("-inf"), None)
        best = (float("-inf"), None)
        if node in clk_to_q:
            clk_pin, delay = clk_to_q[node]
            if clock_of.get(clk_pin) == args.clock:
                best = (delay, node)
        for src, delay in preds.get(node, []):
            t, origin = arrival(src)
            if t + delay > best[0]:
                best = (t + delay, origin)
        memo[node] = best
        return best

    results = []
    for pin, (clk_pin, setup) in setups.items():
        if clock_of.get(clk_pin) != args.clock:
            continue
        t, origin = arrival(pin)
        if origin is None:
            continue
        slack = args.period_ns * 1000 - (t + setup)
        results.append((slack, pin, origin, t))
    if not results:
        sys.exit(f"setup_paths: no endpoint on {args.clock}")
    results.sort()
    for slack, pin, origin, t in results[:args.worst]:
        print(f"{slack:8.0f} ps  {t:6.0f} ps  {origin[:70]:70s} -> {pin[:90]}")
    failing = sum(1 for r in results if r[0] < 0)
    print(f"setup_paths: {len(results)} endpoints on {args.clock}, {failing} failing at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
