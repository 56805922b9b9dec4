# Placement record for a second router

import os

folder = os.environ.get("PNR_STATE", ".")

# Write every placed cell with its site
with open(os.path.join(folder, "placement.tsv"), "w") as placement:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            placement.write(f"{name}\t{cell.bel}\n")

# Write the bounding box and driver type of every driven net for the congestion estimate
with open(os.path.join(folder, "nets.tsv"), "w") as boxes:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.bel is None:
            continue
        location = ctx.getBelLocation(driver.bel)
        left = right = location.x
        top = bottom = location.y
        fanout = 0
        for user in net.users:
            fanout += 1
            if user.cell is None or user.cell.bel is None:
                continue
            location = ctx.getBelLocation(user.cell.bel)
            left, right = min(left, location.x), max(right, location.x)
            top, bottom = min(top, location.y), max(bottom, location.y)
        boxes.write(f"{name}\t{fanout}\t{left}\t{top}\t{right}\t{bottom}\t{driver.type}\n")

# Rename last, because the flow takes this file as the sign that placement ended
os.replace(os.path.join(folder, "placement.tsv"), os.path.join(folder, "placed.tsv"))
print(f"placement_dump: placement written to {folder}", flush=True)
