# cell area and signal pins per tile of a placed database, with the channels between the memories
# run as: DB=DATABASE [TILE=50] openroad -exit -no_init -python scripts/tile_density.py
import collections
import os
import statistics

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
tile = float(os.environ.get("TILE", "50"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

area = collections.Counter()
pins = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / dbu // tile), int((box.yMin() + box.yMax()) / 2 / dbu // tile))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
            pins[key] += 1

tile_area = tile * tile
print("median utilisation %.2f, median pins %.3f per um2" % (
    statistics.median(value / tile_area for value in area.values()),
    statistics.median(value / tile_area for value in pins.values())))
print("%d tiles over 80%%:" % sum(1 for value in area.values() if value / tile_area >= 0.8))
for key in sorted(area, key=lambda key: -area[key]):
    if area[key] / tile_area < 0.8:
        break
    print("  x %6.0f y %6.0f um  utilisation %.2f  pins %.3f per um2" % (
        key[0] * tile, key[1] * tile, area[key] / tile_area, pins[key] / tile_area))
