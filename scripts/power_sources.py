# Power feed points on the M7 straps

import sys

import odb

# Stand one feed point for each rail at every node of a 50 um bump grid, moved onto the
# nearest M7 strap of that rail, because the block is fed from bumps and not along whole straps.
odb_path = sys.argv[1]
pitch = 50.0
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * to_um
height = die.dy() * to_um

for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    straps = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M7":
                straps.append((shape.xMin() * to_um, shape.xMax() * to_um, shape.yMin() * to_um, shape.yMax() * to_um))
    if not straps:
        sys.exit(f"power_sources: {net_name} has no M7 strap")
    points = []
    x = pitch / 2
    while x < width:
        y = pitch / 2
        while y < height:
            x0, x1, y0, y1 = min(straps, key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))
            points.append((round((x0 + x1) / 2, 3), round(min(max(y, y0 + 1.0), y1 - 1.0), 3)))
            y += pitch
        x += pitch
    print(f"sources.{net_name} = [" + ", ".join(f'["M7", {px}, {py}]' for px, py in points) + "]")
    print(f"# power_sources: {net_name} {len(points)} points on {len(straps)} M7 straps", file=sys.stderr)
