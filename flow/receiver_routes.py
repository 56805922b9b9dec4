# Receiver crossing routes

import heapq
import re

RECEIVERS = [("A", "g_receiver[0].receiver"), ("B", "g_receiver[1].receiver")]
CORE_CLOCKS = ("clk_core", "clk_core_90", "clk_core_180")
POINTER_BITS = 4
# Tiles searched around the crossing flops of one ADC
MARGIN = 3
# Global and edge clock wires are left to the clock router
CLOCK_WIRES = re.compile(r"HPBX|VPTX|HSBX|VSBX|PCLK|ECLK|CLKI|CLKO")


def fail(message):
    raise SystemExit(f"receiver_routes: {message}")


def find_net(names):
    for name in names:
        if name in ctx.nets:
            return ctx.nets[name]
    fail(f"no net named {' or '.join(names)}")


def users_of(net):
    # Index the user list, because its iterator is refused inside a comprehension
    return [net.users[index] for index in range(len(net.users))]


def core_clocked(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return False
    return cell.ports["CLK"].net.name.replace("$glbnet$", "") in CORE_CLOCKS


def tile_of(item):
    match = re.match(r"X(\d+)/Y(\d+)/", str(item))
    if not match:
        fail(f"no tile in the name {item}")
    return int(match.group(1)), int(match.group(2))


def fastest(net, source, sink, box):
    """Fastest path of free pips inside the box, or of pips the net already holds"""
    left, top, right, bottom = box
    best = {str(source): 0.0}
    back = {}
    queue = [(0.0, 0, source)]
    count = 0
    while queue:
        delay, _, wire = heapq.heappop(queue)
        if str(wire) == str(sink):
            break
        if delay > best[str(wire)]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            x, y = tile_of(target)
            if not (left <= x <= right and top <= y <= bottom) or CLOCK_WIRES.search(str(target)):
                continue
            # A wire of the net keeps its one driving pip
            if ctx.getBoundWireNet(target) is not None:
                if ctx.getBoundWireNet(target).name != net.name or ctx.getBoundPipNet(pip) is None:
                    continue
            elif not ctx.checkPipAvail(pip):
                continue
            step = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if step < best.get(str(target), float("inf")):
                best[str(target)] = step
                back[str(target)] = pip
                count += 1
                heapq.heappush(queue, (step, count, target))
    else:
        fail(f"no free path from {source} to {sink} inside X{left} to X{right}, Y{top} to Y{bottom}")

    path = []
    wire = sink
    while str(wire) != str(source):
        pip = back[str(wire)]
        path.append(pip)
        wire = ctx.getPipSrcWire(pip)
    return best[str(sink)], list(reversed(path))


for adc, receiver in RECEIVERS:

    # Find the parity and pointer nets by their register names
    nets = [find_net([f"{receiver}.write_bin[0]"] + [f"{receiver}.quarter_{d}.d" for d in (0, 90, 180, 270)])]
    for bit in range(POINTER_BITS):
        names = [f"{receiver}.write_gray[{bit}]", f"{receiver}.rise_capture.d[{bit}]",
                 f"{receiver}.fall_capture.d[{bit}]"]
        if bit == POINTER_BITS - 1:
            names.append(f"{receiver}.write_bin[{bit}]")
        nets.append(find_net(names))

    # Pair each source pin with its detector and capture pins
    arcs = []
    for net in nets:
        driver = net.driver
        for user in users_of(net):
            if core_clocked(user.cell):
                arcs.append((net, ctx.getBelPinWire(driver.cell.bel, driver.port),
                             ctx.getBelPinWire(user.cell.bel, user.port), user))
    if len(arcs) != 4 + 2 * POINTER_BITS:
        fail(f"ADC {adc} has {len(arcs)} detector and capture arcs, expected 12")
    tiles = [tile_of(wire) for _, source, sink, _ in arcs for wire in (source, sink)]
    box = (min(x for x, _ in tiles) - MARGIN, min(y for _, y in tiles) - MARGIN,
           max(x for x, _ in tiles) + MARGIN, max(y for _, y in tiles) + MARGIN)

    # Bind each arc on its fastest path before the router starts, because the router
    # detours these untimed arcs through congestion and one slow arc breaks the spread
    delays = []
    for net, source, sink, user in arcs:
        delay, path = fastest(net, source, sink, box)
        if ctx.getBoundWireNet(source) is None:
            ctx.bindWire(source, net, STRENGTH_USER)
        for pip in path:
            if ctx.getBoundPipNet(pip) is None:
                ctx.bindPip(pip, net, STRENGTH_USER)
        delays.append(delay)
        print(f"receiver_routes:   {delay:.3f} ns {net.name} -> {user.cell.name}/{user.port}", flush=True)
    print(f"receiver_routes: ADC {adc}, {len(arcs)} arcs bound, {min(delays):.3f} to {max(delays):.3f} ns",
          flush=True)
