# run as: DEF=FILE PNG=FILE QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/unit_picture.py
import collections
import os
import re
import sys

import pya

UNITS = [
    ("input and capture", ("u_input", "u_capture"), 0x1F77B4),
    ("SRAMs", ("u_hist_ue", "u_hist_uo", "u_hist_le", "u_hist_lo"), 0xC49C94),
    ("correlator", ("u_corr",), 0xD62728),
    ("loop unit", ("u_loop",), 0xFF7F0E),
    ("table", ("u_table",), 0x2CA02C),
    ("lane 0", ("u_lane0",), 0x17BECF),
    ("lane 1", ("u_lane1",), 0x9467BD),
    ("ring and reset synchronizers", ("u_ring", "u_reset_core", "u_reset_ring", "u_reset_core_in_ring",
                                      "u_reset_ring_in_core"), 0xE377C2),
]
OTHER = ("reset, scan and clock buffers", 0xBBBBBB)
INPUT_UNIT = "input and capture"
UNIT_OF_PREFIX = {prefix: name for name, prefixes, color in UNITS for prefix in prefixes}
# data pins that pull a cell into the unit of the flop, gate or memory it feeds
DATA_PINS = {"D", "GATE"}
CLOCK_PINS = {"A_CLK", "B_CLK"}


def fail(message):
    print("unit_picture: " + message)
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def def_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and name is None:
                name = words[0]
                lines = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = lines
                name = None
            elif name:
                lines.append(line)
            elif words[0] == "UNITS":
                sections["UNITS"] = float(words[3])
            elif words[0] == "DIEAREA":
                sections["DIEAREA"] = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
    for needed in ("COMPONENTS", "NETS", "UNITS", "DIEAREA"):
        if needed not in sections:
            fail("no %s in %s" % (needed, path))
    return sections


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if "".join(text).strip():
        fail("unterminated statement: " + " ".join(text)[:80])


def main():
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
    sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
    sizes, directions = read_lef([platform + "sg13g2_stdcell.lef", sram_lef])
    sections = def_sections(os.environ["DEF"])
    dbu = sections["UNITS"]

    # components
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    cells = {}
    for statement in statements(sections["COMPONENTS"]):
        found = placed.match(statement.strip())
        if not found:
            fail("unparsed component: " + statement.strip()[:80])
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail("no LEF size for " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        cells[name] = (master, (x, y, x + width, y + height))

    # nets: the driver and the loads of each, ports as PIN
    drivers = {}
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    ports = set()
    for statement in statements(sections["NETS"]):
        head = statement.split("(")[0].split()
        if len(head) < 2 or head[0] != "-":
            fail("unparsed net: " + statement.strip()[:80])
        net = head[1]
        # connections come before the first option, and routed wires after it
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
            if instance == "PIN":
                ports.add(net)
                continue
            if instance not in cells:
                fail("net %s names an unknown component %s" % (net, instance))
            direction = directions[cells[instance][0]].get(pin)
            if direction is None:
                fail("no direction for %s/%s" % (cells[instance][0], pin))
            if direction == "OUTPUT":
                drivers[net] = instance
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((pin, net))

    def kind(name):
        master = cells[name][0]
        if master.startswith("RM_"):
            return "memory"
        if "dfr" in master:
            return "flop"
        if "slgcp" in master:
            return "gate"
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_antenna"):
            return "filler"
        return "logic"

    def endpoint_pins(name):
        if kind(name) == "memory":
            return [(pin, net) for pin, net in inputs[name] if pin not in CLOCK_PINS]
        return [(pin, net) for pin, net in inputs[name] if pin in DATA_PINS]

    unit = {}

    # instances that keep their unit in the name
    for name in cells:
        prefix = name.split(".")[0]
        if "." in name and prefix in UNIT_OF_PREFIX:
            unit[name] = UNIT_OF_PREFIX[prefix]

    # read-data flops sit at the memory outputs whatever their name
    for name in cells:
        if kind(name) == "flop":
            for pin, net in endpoint_pins(name):
                driver = drivers.get(net)
                if driver and kind(driver) == "memory":
                    unit[name] = unit[driver]

    # flops named after a net of the top level take the unit of the flops and memories in their input cone
    def cone_units(name):
        found = collections.Counter()
        seen = set()
        front = [net for pin, net in endpoint_pins(name)]
        only_ports = True
        while front:
            net = front.pop()
            driver = drivers.get(net)
            if driver is None:
                only_ports = only_ports and net in ports
                continue
            if driver in seen:
                continue
            seen.add(driver)
            if kind(driver) in ("flop", "memory", "gate"):
                only_ports = False
                if driver in unit:
                    found[unit[driver]] += 1
                continue
            front.extend(net for pin, net in inputs[driver])
        return found, only_ports

    pending = [name for name in cells if kind(name) in ("flop", "gate") and name not in unit]
    for attempt in range(4):
        left = []
        for name in pending:
            found, only_ports = cone_units(name)
            if found:
                unit[name] = found.most_common(1)[0][0]
            elif only_ports:
                unit[name] = INPUT_UNIT
            else:
                left.append(name)
        pending = left

    # logic takes the unit of the nearest endpoint it feeds
    front = [name for name in cells if name in unit and kind(name) in ("flop", "gate", "memory")]
    while front:
        following = []
        for name in front:
            pins = endpoint_pins(name) if kind(name) != "logic" else inputs[name]
            for pin, net in pins:
                driver = drivers.get(net)
                if driver and driver not in unit and kind(driver) == "logic":
                    unit[driver] = unit[name]
                    following.append(driver)
        front = following

    # port buffers and tie cells follow what they connect to
    for name in cells:
        if name in unit or kind(name) != "logic":
            continue
        neighbors = collections.Counter()
        for pin, net in inputs[name]:
            driver = drivers.get(net)
            if driver in unit:
                neighbors[unit[driver]] += 1
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load in unit:
                    neighbors[unit[load]] += 1
        at_port = any(net in ports for pin, net in inputs[name]) or any(net in ports for net in outputs[name])
        if neighbors and (cells[name][0].startswith("sg13g2_tie") or at_port):
            unit[name] = neighbors.most_common(1)[0][0]

    # drawing
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}
    colors = {name: color for name, prefixes, color in UNITS}
    colors[OTHER[0]] = OTHER[1]
    order = [OTHER[0]] + [name for name, prefixes, color in UNITS]
    for index, name in enumerate(order):
        layers[name] = layout.layer(index + 1, 0)
    outline = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    counts = collections.Counter()
    for name, (master, box) in cells.items():
        if kind(name) == "filler":
            continue
        group = unit.get(name, OTHER[0])
        counts[group] += 1
        top.shapes(layers[group]).insert(pya.DBox(*box))

    die = sections["DIEAREA"]
    die_box = pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
    top.shapes(outline).insert(die_box)

    # legend to the right of the die, the labels drawn as polygons so that they scale with the picture
    step = die_box.height() / 12
    left = die_box.right + 80
    right = left
    font = pya.TextGenerator.default_generator()
    for index, name in enumerate([name for name, prefixes, color in UNITS] + [OTHER[0]]):
        y = die_box.top - (index + 1) * step
        top.shapes(layers[name]).insert(pya.DBox(left, y, left + step * 0.6, y + step * 0.6))
        label = "SRAMs and their read-data flops" if name == "SRAMs" else name
        glyphs = font.text(label, layout.dbu, step * 0.4).moved(
            pya.Vector(round((left + step * 0.8) / layout.dbu), round((y + step * 0.1) / layout.dbu)))
        top.shapes(text_layer).insert(glyphs)
        right = max(right, glyphs.bbox().right * layout.dbu)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for name in order:
        node = pya.LayerPropertiesNode()
        node.source = "%d/0" % (order.index(name) + 1)
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, pattern in (("100/0", 1), ("101/0", 0)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = pya.DBox(die_box.left - 20, die_box.bottom - 20, right + 40, die_box.top + 20)
    view.zoom_box(frame)
    view.save_image(os.environ["PNG"], 2000, round(2000 * frame.height() / frame.width()))

    for name in [name for name, prefixes, color in UNITS] + [OTHER[0]]:
        print("%-40s %6d cells" % (name, counts[name]))
    others = collections.Counter(re.sub(r"\d+$", "", name) + " " + cells[name][0] for name in cells
                                 if name not in unit and kind(name) != "filler")
    for key, number in others.most_common(6):
        print("  unassigned %6d %s" % (number, key))
    print("wrote " + os.environ["PNG"])


main()
