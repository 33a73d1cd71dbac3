# Fixed routes of the start-up probes' reference samples, run by nextpnr-ecp5 --pre-route.
# The probes sample the PLL's 122.88 MHz output as data on sites beside the PLL
# (constraints/fixed_cells.py). Left to the router, that route took 0.56 to
# 0.87 ns over seeds, and the probe's code is only right while it stays well
# under 1,017 ps (Checked-phase start-up in the clock document). We route the
# output to each sampler by the fastest path of nextpnr's delay model inside a
# small box next to the PLL and lock it, so every seed has the same route. The
# router then only adds the PLL's feedback arc.

import heapq
import re

NETS = {
    "comp_clocks.ref_clk": r"^comp_clocks\.probe\.ref_(at|after)_edge",
    "link_clocks.ref_clk": r"^link_clocks\.probe\.ref_(at|after)_edge",
}
SAMPLERS_PER_NET = 2

# box around the PLL's fabric output, in tiles
BOX_X = 3
BOX_UP = 4
BOX_DOWN = 1


def users_of(net):
    found, cursor = [], net.users.__iter__()
    while True:
        try:
            found.append(cursor.__next__())
        except StopIteration:
            return found


def tile_of(wire):
    x, y = str(wire).split("/")[:2]
    return int(x[1:]), int(y[1:])


def fastest(tree, handles, sink, box):
    """Fastest path over free wires from any wire of tree to sink, as a list of pips."""
    x_low, x_high, y_low, y_high = box
    best, back, heap, count, done = {}, {}, [], 0, set()
    for name, delay in tree.items():
        best[name] = delay
        heapq.heappush(heap, (delay, count, name))
        count += 1
    while heap:
        delay, _, name = heapq.heappop(heap)
        if name in done:
            continue
        done.add(name)
        if name == sink:
            path = []
            while name in back:
                path.append(back[name])
                name = str(ctx.getPipSrcWire(back[name]))
            return delay, path[::-1]
        for pip in ctx.getPipsDownhill(handles[name]):
            wire = ctx.getPipDstWire(pip)
            key = str(wire)
            x, y = tile_of(key)
            if key in tree or not (x_low <= x <= x_high and y_low <= y <= y_high):
                continue
            if not ctx.checkWireAvail(wire) or not ctx.checkPipAvail(pip):
                continue
            handles[key] = wire
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if total < best.get(key, float("inf")):
                best[key] = total
                back[key] = pip
                heapq.heappush(heap, (total, count, key))
                count += 1
    return None, None


for net_name, pattern in NETS.items():
    net = ctx.nets[net_name]
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    x, y = tile_of(source)
    box = (x - BOX_X, x + BOX_X, y - BOX_UP, y + BOX_DOWN)
    samplers = [user for user in users_of(net) if re.search(pattern, user.cell.name)]
    if len(samplers) != SAMPLERS_PER_NET:
        raise RuntimeError(f"probe_routes: {net_name} has {len(samplers)} samplers, {SAMPLERS_PER_NET} expected")

    ctx.bindWire(source, net, STRENGTH_LOCKED)
    tree = {str(source): 0.0}
    handles = {str(source): source}
    for user in sorted(samplers, key=lambda user: user.cell.name):
        sink = str(ctx.getBelPinWire(user.cell.bel, user.port))
        delay, path = fastest(tree, handles, sink, box)
        if path is None:
            raise RuntimeError(f"probe_routes: no free route from {source} to {sink}")
        for pip in path:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
            tree[str(ctx.getPipDstWire(pip))] = tree[str(ctx.getPipSrcWire(pip))] + ctx.getPipDelay(pip).maxDelay()
        print(f"probe_routes: {net_name} to {user.cell.name}.{user.port} at {sink}, {len(path)} pips, "
              f"{delay:.0f} ps in the delay model")
