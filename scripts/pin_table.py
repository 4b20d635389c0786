#!/usr/bin/env python3
# rewrites the pin table of the integration notes from a LEF view
# run as: scripts/pin_table.py LEF RUN [DOC], RUN naming the run that made the LEF (for example "sign-off 02")
import re
import sys

START = ".. pin table, written by scripts/pin_table.py"
END = ".. end of pin table"


def fail(message):
    print("pin_table: " + message)
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in " + path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail("unparsed shape of %s: %s" % (name, line.strip()))
                shapes.append((layer, tuple(float(value) for value in words[1:])))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                  "ANTENNADIFFAREA", "ANTENNAMODEL"):
                fail("unparsed line of %s: %s" % (name, line.strip()))
        if not shapes or not direction or not use:
            fail("pin %s has no shape, direction or use" % name)
        pins[name] = (direction.group(1), use.group(1), shapes)
    if not pins:
        fail("no pins in " + path)
    return width, height, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)):
        if touches:
            return edge
    return None


def bus_key(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def signal_rows(width, height, pins):
    placed = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail("signal pin %s has %d shapes" % (name, len(shapes)))
        layer, box = shapes[0]
        edge = edge_of(box, width, height)
        if edge is None:
            fail("pin %s is on no edge of the %.2f x %.2f um outline" % (name, width, height))
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        size = "%.2f x %.2f" % (box[2] - box[0], box[3] - box[1])
        placed.append((edge, along, name, direction.lower(), layer, size))

    # runs of one bus, in bit order at one pitch on one edge and layer
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for pin in sorted(placed, key=lambda pin: (order[pin[0]], pin[1])):
        edge, along, name, direction, layer, size = pin
        bus, bit = bus_key(name)
        if rows and bit is not None:
            last = rows[-1]
            step = along - last["end"]
            if (last["bus"] == bus and last["edge"] == edge and last["layer"] == layer and last["size"] == size
                    and bit == last["last"] + 1 and (last["pitch"] is None or abs(step - last["pitch"]) < 0.005)):
                last.update(end=along, last=bit, pitch=step)
                continue
        rows.append(dict(bus=bus, first=bit, last=bit, edge=edge, layer=layer, size=size, start=along,
                         end=along, pitch=None, direction=direction))
    lines = []
    for row in rows:
        name = row["bus"] if row["first"] is None else "%s[%d]" % (row["bus"], row["first"])
        if row["first"] is not None and row["last"] != row["first"]:
            name = "%s[%d:%d]" % (row["bus"], row["last"], row["first"])
        axis = "y" if row["edge"] in ("west", "east") else "x"
        if row["pitch"] is None:
            position = "%s %.2f" % (axis, row["start"])
        else:
            position = "%s %.2f (bit %d) to %.2f (bit %d), %.2f pitch" % (
                axis, row["start"], row["first"], row["end"], row["last"], row["pitch"])
        lines.append(("``%s``" % name, row["direction"], row["edge"], row["layer"], row["size"], position))
    return lines


def supply_rows(pins):
    lines = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted(set(layer for layer, box in shapes))
        widths = sorted(set(round(box[2] - box[0], 2) for layer, box in shapes))
        lefts = sorted(box[0] for layer, box in shapes)
        steps = set(round(b - a, 2) for a, b in zip(lefts, lefts[1:]))
        low = min(box[1] for layer, box in shapes)
        high = max(box[3] for layer, box in shapes)
        pitch = ", %.2f pitch" % steps.pop() if len(steps) == 1 else ""
        position = "%d straps from x %.2f to %.2f (left edges)%s, y %.2f to %.2f" % (
            len(shapes), lefts[0], lefts[-1], pitch, low, high)
        size = " or ".join("%.2f wide" % width for width in widths)
        lines.append(("``%s``" % name, use.lower(), "over the core", ", ".join(layers), size, position))
    return lines


def table(lef, run):
    width, height, pins = read_pins(lef)
    rows = signal_rows(width, height, pins) + supply_rows(pins)
    out = [START, "", "The table is generated by ``scripts/pin_table.py`` from the LEF view of %s." % run,
           "Positions are the centers of the pin shapes in um from the lower left corner of the %.2f x %.2f um "
           "outline in R0." % (width, height), "",
           ".. list-table:: Pins", "   :header-rows: 1", "   :widths: 16 8 10 10 12 44", ""]
    for index, row in enumerate([("Pins", "Direction", "Edge", "Layer", "Size (um)", "Position (um)")] + rows):
        for column, value in enumerate(row):
            out.append(("   * - " if column == 0 else "     - ") + value)
    out += ["", END]
    return out


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: scripts/pin_table.py LEF RUN [DOC]")
    lef, run = sys.argv[1], sys.argv[2]
    doc = sys.argv[3] if len(sys.argv) == 4 else "doc/integration.rst"
    lines = open(doc).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(START)]
    ends = [index for index, line in enumerate(lines) if line == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail("%s needs exactly one pair of pin table markers" % doc)
    lines[starts[0]:ends[0] + 1] = table(lef, run)
    with open(doc, "w") as handle:
        handle.write("\n".join(lines))
    print("pin table of %s written from %s" % (doc, lef))


main()
