#!/usr/bin/env python3
"""Hold check of the routed design from nextpnr's SDF, which nextpnr itself does not time.

For every register input, the earliest data arrival from a register of the same
clock (clock arrival at the source, fastest clock-to-output, fastest cell and
interconnect delays) is compared with the latest clock arrival at the sink plus
the largest hold time. A register launched on the other edge of the clock than
the sink's is half a period later than the sink's edge that it must not disturb,
so its arrival counts half a period of the fastest clock later.
"""
import argparse
import heapq
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def parse(text):
    stack = [[]]
    for tok in TOKEN.findall(text):
        if tok == "(":
            stack.append([])
        elif tok == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(tok)
    return stack[0][0]


def triple(node):
    """(min:typ:max) -> (min, max) in ps."""
    text = node[0] if isinstance(node, list) else node
    parts = [float(p) if p else 0.0 for p in text.split(":")]
    return parts[0], parts[-1]


def unescape(name):
    return name.replace("\\", "")


CLOCK_PINS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "WCK")


def read_sdf(root):
    """Delay arcs, clock-to-output arcs and timing checks of a parsed SDF.

    arcs: (from pin, to pin, min, max) for interconnect and cell paths;
    launches: (instance, clock pin, output pin, min, max) for clock-to-output paths;
    checks: (instance, data pin, clock pin, setup max or None, hold max);
    edges: instance -> the clock edge of its timing checks, posedge or negedge.
    """
    arcs, launches, checks, edges = [], [], [], {}
    cells = 0
    for cell in root[1:]:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        cells += 1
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
                            lo, hi = triple(entry[3])
                            arcs.append((unescape(entry[1]), unescape(entry[2]), lo, hi))
                        elif entry[0] == "IOPATH":
                            src = entry[1] if isinstance(entry[1], str) else entry[1][-1]
                            lo, hi = triple(entry[3])
                            if src in CLOCK_PINS:
                                launches.append((instance, src, entry[2], lo, hi))
                            else:
                                arcs.append((f"{instance}/{src}", f"{instance}/{entry[2]}", lo, hi))
            elif item[0] == "TIMINGCHECK":
                for check in item[1:]:
                    if check[0] in ("SETUPHOLD", "HOLD"):
                        data = check[1][-1] if isinstance(check[1], list) else check[1]
                        clock = check[2][-1] if isinstance(check[2], list) else check[2]
                        if isinstance(check[2], list) and check[2][0] in ("posedge", "negedge"):
                            edges[instance] = check[2][0]
                        setup = triple(check[3])[1] if check[0] == "SETUPHOLD" else None
                        hold = triple(check[4] if check[0] == "SETUPHOLD" else check[3])[1]
                        checks.append((instance, data, clock, setup, hold))
    return {"arcs": arcs, "launches": launches, "checks": checks, "edges": edges, "cells": cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--margin-ps", type=float, default=0.0)
    parser.add_argument("--worst", type=int, default=10)
    # the fastest clock of the image is 245.76 MHz, so no clock has a shorter half period
    parser.add_argument("--half-period-ps", type=float, default=2034.0)
    args = parser.parse_args()
    if not os.path.isfile(args.sdf):
        sys.exit(f"hold_check: {args.sdf} is missing")

    root = parse(open(args.sdf).read())
    if not root or root[0] != "DELAYFILE":
        sys.exit("hold_check: not an SDF file")

    sdf = read_sdf(root)
    edges = defaultdict(list)       # node -> [(node, min, max)]
    for src, dst, lo, hi in sdf["arcs"]:
        edges[src].append((dst, lo, hi))
    clk_to_q = defaultdict(list)    # cell -> [(clock pin, out pin, min)]
    for inst, clk, out, lo, _ in sdf["launches"]:
        clk_to_q[inst].append((clk, out, lo))
    holds = {}                      # (cell, data pin) -> (clock pin, hold max)
    for inst, data, clock, _, hold in sdf["checks"]:
        key = (inst, data)
        holds[key] = (clock, max(hold, holds.get(key, (clock, -1e9))[1]))
    cells = sdf["cells"]
    if cells == 0:
        sys.exit("hold_check: no cells in the SDF")

    # clock arrival at every clock pin, and the clock net it comes from
    clock_pins = {f"{inst}/{pin}" for inst, arcs in clk_to_q.items() for pin, _, _ in arcs}
    clock_pins |= {f"{inst}/{clk}" for (inst, _), (clk, _) in holds.items()}
    clock_src, clock_min, clock_max = {}, {}, {}
    for src, outs in edges.items():
        for dst, lo, hi in outs:
            if dst in clock_pins:
                clock_src[dst] = src
                clock_min[dst] = lo
                clock_max[dst] = hi

    # earliest arrival from each launching clock and edge, Dijkstra over the delay graph
    results = []
    launches = defaultdict(list)
    edge_of = sdf["edges"]
    for inst, arcs in clk_to_q.items():
        for clk, out, lo in arcs:
            pin = f"{inst}/{clk}"
            group = (clock_src.get(pin, "unknown"), edge_of.get(inst, "posedge"))
            launches[group].append((clock_min.get(pin, 0.0) + lo, f"{inst}/{out}"))
    for (clock, edge), starts in launches.items():
        best = {}
        heap = list(starts)
        heapq.heapify(heap)
        while heap:
            t, node = heapq.heappop(heap)
            if node in best:
                continue
            best[node] = t
            for dst, lo, _ in edges.get(node, []):
                if dst not in best:
                    heapq.heappush(heap, (t + lo, dst))
        for (inst, data), (clk, hold) in holds.items():
            node = f"{inst}/{data}"
            if node not in best:
                continue
            pin = f"{inst}/{clk}"
            if clock_src.get(pin, "unknown") != clock:
                continue
            required = clock_max.get(pin, 0.0) + hold + args.margin_ps
            if edge_of.get(inst, "posedge") != edge:
                required -= args.half_period_ps
            results.append((best[node] - required, node, clock))

    if not results:
        sys.exit("hold_check: no register-to-register path found")
    results.sort()
    violations = [r for r in results if r[0] < 0]
    for slack, node, clock in results[:args.worst]:
        print(f"hold_check: slack {slack:8.1f} ps  {node}  ({clock})")
    print(f"hold_check: {len(results)} endpoints, worst slack {results[0][0]:.1f} ps, {len(violations)} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
