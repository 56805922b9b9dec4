# Receiver crossing sites

RECEIVERS = [("A", "g_receiver[0].receiver", "adc_a_fco_p$tr_io"),
             ("B", "g_receiver[1].receiver", "adc_b_fco_p$tr_io")]
POINTER_BITS = 4

# A tile takes flops of one clock, one clock polarity and one reset only, so each
# ADC needs five tiles in a row. The source tile sits in the middle and every
# detector and capture tile one or two columns from it, because those horizontal
# hops have the shortest and most even routes of the fabric.
# The slots are chosen by their routes. From the source tile, the M inputs of
# SLICEA.FF1 and SLICEB.FF0 one column to the west are reached only over extra
# hops (0.86 to 1.17 ns against 0.43 to 0.65 ns), so the west tile uses slices C
# and D. Four captures two columns away share too few wires and one of them
# detours, so only single detectors sit there.
SINK_SITES = {("clk_core", "CLK"): (-1, ["C.FF1", "C.FF0", "D.FF0", "D.FF1", "B.FF1"]),
              ("clk_core_180", "CLK"): (1, ["A.FF0", "A.FF1", "B.FF0", "B.FF1", "C.FF0"]),
              ("clk_core_90", "CLK"): (-2, ["A.FF0"]),
              ("clk_core_90", "INV"): (2, ["A.FF0"])}
SOURCE_SITES = [("A.FF0", "A.K0"), ("A.FF1", "A.K1"), ("B.FF0", "B.K0"), ("B.FF1", "B.K1"), ("C.FF0", "C.K0")]
SOURCE_INSET = 4
ROW_SEARCH = 12


def fail(message):
    raise SystemExit(f"receiver_sites: {message}")


def find_net(names):
    for name in names:
        if name in ctx.nets:
            return ctx.nets[name]
    fail(f"no net named {' or '.join(names)}")


def users_of(net):
    # Index the user list, because its iterator is refused inside a comprehension
    return [net.users[index] for index in range(len(net.users))]


def clock_of(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    name = cell.ports["CLK"].net.name.replace("$glbnet$", "")
    return name, str(cell.params["CLKMUX"]).strip() if "CLKMUX" in cell.params else "CLK"


def front_lut(flop):
    # Bind the LUT with its flop, because a flop bound alone made the annealing
    # refinement abort on an assertion
    data = flop.ports["DI"].net if "DI" in flop.ports else None
    if data is None or data.driver.cell is None or data.driver.cell.type != "TRELLIS_COMB":
        fail(f"{flop.name} is not fed from a LUT")
    logic = data.driver.cell
    if any(port in logic.ports and logic.ports[port].net is not None for port in ("FCI", "FCO", "FXA", "FXB")):
        fail(f"{flop.name} is fed from a carry chain or a wide multiplexer")
    return logic


def free(name, cell):
    # Site names are passed as strings, and an unknown name raises
    try:
        return ctx.getBelType(name) == cell.type and ctx.checkBelAvail(name)
    except (IndexError, KeyError, RuntimeError):
        return False


def bind(name, cell):
    if not free(name, cell):
        fail(f"site {name} for {cell.name} does not exist or is taken")
    ctx.bindBel(name, cell, STRENGTH_USER)


for adc, receiver, pad in RECEIVERS:

    # Find the parity and pointer nets by their register names
    nets = [find_net([f"{receiver}.write_bin[0]"] + [f"{receiver}.quarter_{d}.d" for d in (0, 90, 180, 270)])]
    for bit in range(POINTER_BITS):
        names = [f"{receiver}.write_gray[{bit}]", f"{receiver}.rise_capture.d[{bit}]",
                 f"{receiver}.fall_capture.d[{bit}]"]
        if bit == POINTER_BITS - 1:
            names.append(f"{receiver}.write_bin[{bit}]")
        nets.append(find_net(names))

    # Sort the detector and capture flops by clock and edge
    sources = [net.driver.cell for net in nets]
    sinks = {key: [] for key in SINK_SITES}
    for net in nets:
        for user in users_of(net):
            key = clock_of(user.cell)
            if key in sinks:
                sinks[key].append(user.cell)
    counts = {key: len(cells) for key, cells in sinks.items()}
    if any(count != len(SINK_SITES[key][1]) for key, count in counts.items()):
        fail(f"ADC {adc} detector and capture flops by clock are {counts}")
    source_clocks = {clock_of(cell) for cell in sources}
    if len(source_clocks) != 1 or None in source_clocks:
        fail(f"ADC {adc} source flops are clocked by {source_clocks}")

    # Take the source column a few tiles in from the FCO pad
    if pad not in ctx.cells or "BEL" not in ctx.cells[pad].attrs:
        fail(f"{pad} has no site")
    site = str(ctx.cells[pad].attrs["BEL"]).split("/")
    column, pad_row = int(site[0][1:]), int(site[1][1:])
    middle = column + SOURCE_INSET if column < 10 else column - SOURCE_INSET

    # Take the nearest row to the pad where all five tiles are free logic tiles
    def sites_at(row):
        plan = []
        for (flop_slot, logic_slot), cell in zip(SOURCE_SITES, sources):
            plan.append((f"X{middle}/Y{row}/SLICE{flop_slot}", cell))
            plan.append((f"X{middle}/Y{row}/SLICE{logic_slot}", front_lut(cell)))
        for key, cells in sinks.items():
            offset, slots = SINK_SITES[key]
            for slot, cell in zip(slots, cells):
                plan.append((f"X{middle + offset}/Y{row}/SLICE{slot}", cell))
        return plan

    for offset in [0] + [sign * step for step in range(1, ROW_SEARCH + 1) for sign in (-1, 1)]:
        plan = sites_at(pad_row + offset)
        if all(free(name, cell) for name, cell in plan):
            break
    else:
        fail(f"ADC {adc} has no free row within {ROW_SEARCH} of row {pad_row}")

    # Bind every flop and source LUT to its site
    for name, cell in plan:
        bind(name, cell)
    for name, _ in plan:
        if not ctx.isBelLocationValid(name, False):
            fail(f"ADC {adc} site {name} breaks a tile rule after binding")
    print(f"receiver_sites: ADC {adc}, {len(plan)} cells bound in columns {middle - 2} to {middle + 2}, "
          f"row {pad_row + offset}", flush=True)
    for name, cell in plan:
        print(f"receiver_sites:   {name} {cell.name}", flush=True)
