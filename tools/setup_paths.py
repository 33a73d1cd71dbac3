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
from hold_check import parse, read_sdf  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", default="$gbuf$comp_clk/CLKO", help="clock source pin as named in the SDF")
    parser.add_argument("--period-ns", type=float, default=8.138)
    parser.add_argument("--worst", type=int, default=40)
    args = parser.parse_args()
    if not os.path.isfile(args.sdf):
        sys.exit(f"setup_paths: {args.sdf} is missing")

    sdf = read_sdf(parse(open(args.sdf).read()))
    preds = defaultdict(list)
    for src, dst, _, hi in sdf["arcs"]:
        preds[dst].append((src, hi))
    clk_to_q = {f"{inst}/{out}": (f"{inst}/{clk}", hi) for inst, clk, out, _, hi in sdf["launches"]}
    setups = {f"{inst}/{data}": (f"{inst}/{clock}", setup)
              for inst, data, clock, setup, _ in sdf["checks"] if setup is not None}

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
