# Receiver crossing regions

RECEIVERS = [("A", "g_receiver[0].receiver", "adc_a_fco_p$tr_io"),
             ("B", "g_receiver[1].receiver", "adc_b_fco_p$tr_io")]
CORE_CLOCKS = ("clk_core", "clk_core_90", "clk_core_180")
POINTER_BITS = 4
# A 4 by 5 region stalled the static placer's strict legalisation for over 14
# minutes on the whole image. 8 by 8 and 6 by 10 legalised at once, and on seed 1
# 6 by 10 kept both receive spreads under the bound where 8 by 8 did not.
# The static placer ignores the region until strict legalisation, which retries a
# cell with no limit until it finds a legal site. A tile takes one clock, one clock
# polarity and one reset, so once other logic holds a flop in every tile of the
# region, a detector of another clock has no legal site and the legaliser never ends.
# On the release 1.2 netlist a 4 by 5 region stalled seed 1 this way, where the
# inverted core_90 detector of ADC A found 63 free flop sites and no legal one in the
# tiles it was tried in, while this 6 by 10 region legalised. scripts/pnr.sh uses
# receiver_sites.py unless asked.
COLUMNS = 6
ROWS = 10


def find_net(names):
    for name in names:
        if name in ctx.nets:
            return ctx.nets[name]
    raise SystemExit(f"receiver_regions: no net named {' or '.join(names)}")


def users_of(net):
    # Index the user list, because its iterator is refused inside a comprehension
    return [net.users[index] for index in range(len(net.users))]


def core_clocked(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return False
    return cell.ports["CLK"].net.name.replace("$glbnet$", "") in CORE_CLOCKS


def source_cells(flop):
    # Take the LUT in front of a source flop along, because the static placer
    # cannot legalise a flop whose slice partner is left outside the region
    cells = [flop.name]
    data = flop.ports["DI"].net if "DI" in flop.ports else None
    if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB":
        logic = data.driver.cell
        if any(port in logic.ports and logic.ports[port].net is not None for port in ("FCI", "FCO")):
            raise SystemExit(f"receiver_regions: {flop.name} is fed from a carry chain")
        cells.append(logic.name)
    return cells


for adc, receiver, pad in RECEIVERS:

    # Find the parity and pointer nets by their register names
    nets = [find_net([f"{receiver}.write_bin[0]"] + [f"{receiver}.quarter_{d}.d" for d in (0, 90, 180, 270)])]
    for bit in range(POINTER_BITS):
        names = [f"{receiver}.write_gray[{bit}]", f"{receiver}.rise_capture.d[{bit}]",
                 f"{receiver}.fall_capture.d[{bit}]"]
        if bit == POINTER_BITS - 1:
            names.append(f"{receiver}.write_bin[{bit}]")
        nets.append(find_net(names))

    # Collect the source flops and the detector and capture flops
    cells = []
    for net in nets:
        cells += source_cells(net.driver.cell)
        cells += [user.cell.name for user in users_of(net) if core_clocked(user.cell)]
    cells = sorted(set(cells))
    captures = [name for name in cells if core_clocked(ctx.cells[name])]
    if len(captures) != 4 + 2 * POINTER_BITS:
        raise SystemExit(f"receiver_regions: ADC {adc} has {len(captures)} detector and capture flops, expected 12")

    # Open the region beside the FCO pad, on the fabric side of the I/O column
    if pad not in ctx.cells or "BEL" not in ctx.cells[pad].attrs:
        raise SystemExit(f"receiver_regions: {pad} has no site")
    site = str(ctx.cells[pad].attrs["BEL"]).split("/")
    column, row = int(site[0][1:]), int(site[1][1:])
    left = column + 2 if column < 10 else column - 1 - COLUMNS
    top = row - ROWS // 2
    region = f"receiver_{adc}"
    ctx.createRectangularRegion(region, left, top, left + COLUMNS - 1, top + ROWS - 1)

    for name in cells:
        ctx.constrainCellToRegion(name, region)
    print(f"receiver_regions: ADC {adc}, {len(cells)} cells in columns {left} to {left + COLUMNS - 1}, "
          f"rows {top} to {top + ROWS - 1}", flush=True)
