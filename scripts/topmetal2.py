import sys

import klayout.db as kdb

DBU = 0.001
TOPMETAL2 = 134
# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def rule_violations(region):
    boxes = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids():
            box = part.bbox()
            boxes.append((box.left * DBU, box.bottom * DBU, box.right * DBU, box.top * DBU))
    found = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            widths = [min(box[2] - box[0], box[3] - box[1]) for box in (first, second)]
            if max(widths) <= WIDE:
                continue
            gap_x = max(second[0] - first[2], first[0] - second[2])
            gap_y = max(second[1] - first[3], first[1] - second[3])
            for space, run in ((gap_x, -gap_y), (gap_y, -gap_x)):
                if 0 < space < SPACE and run > RUN:
                    found.append((first, second, space, run))
    return found


def main():
    boxes_file, figures_file = sys.argv[1], sys.argv[2]
    gds = sys.argv[3] if len(sys.argv) > 3 else None
    sources = []

    region = kdb.Region()
    owners = set()
    with open(boxes_file) as handle:
        for line in handle:
            x0, y0, x1, y1, owner = line.split(maxsplit=4)
            region.insert(kdb.Box(*(round(float(value) / DBU) for value in (x0, y0, x1, y1))))
            owners.add(owner.strip())
    sources.append(("database", region, sorted(owners)))

    if gds:
        layout = kdb.Layout()
        layout.read(gds)
        top = layout.top_cell()
        region = kdb.Region()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.layer == TOPMETAL2:
                region.insert(kdb.Region(top.begin_shapes_rec(layer)).transformed(kdb.ICplxTrans(layout.dbu / DBU)))
        sources.append(("GDS", region, []))

    failed = False
    with open(figures_file, "w") as figures:
        for name, region, owners in sources:
            shapes = region.count()
            violations = rule_violations(region)
            print(f"TopMetal2 in the {name}: {shapes} shapes, {len(violations)} TM2.bR violations"
                  + (" (nothing drawn, so the rule passes trivially)" if shapes == 0 else ""))
            for owner in owners[:10]:
                print(f"  shape of {owner}")
            for first, second, space, run in violations[:10]:
                corners = " and ".join("({:.2f}, {:.2f}, {:.2f}, {:.2f})".format(*box) for box in (first, second))
                print(f"  {space:.2f} um apart over {run:.1f} um: {corners}")
            tag = name.lower()
            figures.write(f"topmetal2_shapes_{tag} {shapes} count\n")
            figures.write(f"topmetal2_tm2br_violations_{tag} {len(violations)} count\n")
            failed = failed or shapes > 0 or violations
    if failed:
        print("FAIL TopMetal2 is in use")
        sys.exit(1)


main()
