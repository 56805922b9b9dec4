# Placement replay for a second router

import os

folder = os.environ.get("PNR_STATE", ".")
count = 0
for line in open(os.path.join(folder, "placed.tsv")):
    name, site = line.rstrip("\n").split("\t")
    if name not in ctx.cells:
        raise SystemExit(f"placement_replay: no cell {name} in the netlist")
    cell = ctx.cells[name]

    # Skip the cells that packing has already placed, and stop on any that moved
    if cell.bel is not None:
        if str(cell.bel) != site:
            raise SystemExit(f"placement_replay: {name} is at {cell.bel}, recorded at {site}")
        continue
    ctx.bindBel(site, cell, STRENGTH_USER)
    count += 1

# Every cell must have a site, or the static placer would move the design
for name, cell in ctx.cells:
    if cell.bel is None:
        raise SystemExit(f"placement_replay: {name} has no recorded site")
print(f"placement_replay: {count} cells bound from {folder}/placed.tsv", flush=True)
