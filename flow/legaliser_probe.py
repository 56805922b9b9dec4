# Legaliser state probe
#
# scripts/pnr_diagnose.py --attach runs this inside a nextpnr process that has
# stopped making progress, through gdb, with probe_out, probe_mode and, for the
# cell mode, probe_cell and probe_box set beforehand.

import collections


def probe_control_set(cell):
    if cell.type != "TRELLIS_FF":
        return "-"
    def net_of(port):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.name
        return "-"
    def param(key):
        return str(cell.params[key]).strip() if key in cell.params else "-"
    clock = net_of("CLK") + (" inverted" if param("CLKMUX") == "INV" else "")
    return f"clock {clock}, reset {net_of('LSR')} {param('SRMODE')}, enable {net_of('CE')}"


probe_lines = []

# List the unplaced cells and the weakly bound ones, whose set flickers around the cell in work
if probe_mode == "sample":
    for name, cell in ctx.cells:
        if cell.bel is None:
            probe_lines.append(f"unplaced\t{name}\t{cell.type}")
        elif str(cell.belStrength).endswith("WEAK"):
            probe_lines.append(f"weak\t{name}\t{cell.bel}")

# Try every free site of the cell's type inside the box, and describe the tiles there
if probe_mode == "cell":
    cell = ctx.cells[probe_cell]
    left, top, right, bottom = probe_box
    probe_lines.append(f"cell\t{probe_cell}\t{cell.type}\t{probe_control_set(cell)}")

    # Lift a cell that the legaliser has just bound, and put it back afterwards
    held = str(cell.bel) if cell.bel is not None else None
    if held is not None:
        probe_lines.append(f"bound now\t{held}")
        ctx.unbindBel(held)
    kinds = ("FF", "K") if cell.type == "TRELLIS_FF" else ("K", "FF")
    free = legal = 0
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            sets = collections.Counter()
            used = 0
            tile_legal = 0
            logic = True
            for slice_name in "ABCD":
                for index in (0, 1):
                    try:
                        bound = ctx.getBoundBelCell(f"X{x}/Y{y}/SLICE{slice_name}.FF{index}")
                    except Exception:
                        logic = False
                        continue
                    if bound is not None:
                        used += 1
                        sets[probe_control_set(bound)] += 1
            if not logic:
                probe_lines.append(f"tile\tX{x}/Y{y}\tno logic")
                continue
            for slice_name in "ABCD":
                for index in (0, 1):
                    site = f"X{x}/Y{y}/SLICE{slice_name}.{kinds[0]}{index}"
                    if not ctx.checkBelAvail(site):
                        continue
                    free += 1
                    ctx.bindBel(site, cell, STRENGTH_WEAK)
                    valid = ctx.isBelLocationValid(site, False)
                    ctx.unbindBel(site)
                    if valid:
                        legal += 1
                        tile_legal += 1
            ram = ctx.getBoundBelCell(f"X{x}/Y{y}/SLICEC.RAMW") is not None
            described = "; ".join(f"{text} x{count}" for text, count in sets.items())
            probe_lines.append(f"tile\tX{x}/Y{y}\tflops {used}/8\tlegal {tile_legal}\t"
                               f"{'LUT RAM, ' if ram else ''}{described or 'no flops'}")
    probe_lines.append(f"sites\tfree {free}\tlegal {legal}")
    if held is not None:
        ctx.bindBel(held, cell, STRENGTH_WEAK)

with open(probe_out, "w") as probe_file:
    probe_file.write("\n".join(probe_lines) + "\nprobe done\n")
