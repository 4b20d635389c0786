#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\w+) \(')
PIN = re.compile(r'\.(\w+)\(')
NET = re.compile(r'\\\S+ |[\w$]+(?:\[\d+\])?')
TOKEN = re.compile(r'\(|\)|[^\s()]+')
NAME_BYTES = 24


def fail(message):
    sys.exit(f'latency_prepare: {message}')


# netlist

class Instance:
    def __init__(self, cell, name, text):
        self.cell = cell
        self.name = name
        self.pins = {}
        for match in PIN.finditer(text):
            start = match.end()
            depth = 1
            end = start
            while depth:
                depth += {'(': 1, ')': -1}.get(text[end], 0)
                end += 1
            self.pins[match.group(1)] = NET.findall(text[start:end - 1])

    def net(self, pin):
        # a bus pin's bits come most significant first
        match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        if match and match.group(1) in self.pins:
            bits = self.pins[match.group(1)]
            return bits, len(bits) - 1 - int(match.group(2))
        if pin not in self.pins or len(self.pins[pin]) != 1:
            fail(f'pin {pin} of {self.name} is not a single net')
        return self.pins[pin], 0

    def write(self):
        pins = []
        for pin, nets in self.pins.items():
            pins.append(f'.{pin}({nets[0]})' if len(nets) == 1 else f'.{pin}({{{", ".join(nets)}}})')
        return f' {self.cell} {self.name} (' + ',\n    '.join(pins) + ');\n'


def read_netlist(path, renames):
    head = []
    instances = []
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            match = INSTANCE.match(line)
            if not match:
                if line.startswith('endmodule'):
                    break
                head.append(line)
                continue
            text = line
            while not text.rstrip().endswith(');'):
                text += next(lines)
            name = match.group(2).rstrip()
            plain = name[1:] if name.startswith('\\') else name
            if plain in renames:
                plain = renames[plain]
            elif name.startswith('\\'):
                fail(f'instance {plain} has no plain name in the renames')
            instances.append(Instance(match.group(1), plain, text[match.end():]))
    return head, instances


# delay file

def parse_tree(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == '(':
            stack.append([])
        elif token == ')':
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError('unbalanced parentheses')
    return stack[0]


def read_cells(path):
    # one parsed CELL at a time; the writer puts every entry on its own line
    with open(path) as handle:
        block = None
        depth = 0
        for number, line in enumerate(handle, 1):
            if block is None:
                if line.strip() == '(CELL':
                    block = [line]
                    depth = 1
                    start = number
                continue
            block.append(line)
            depth += line.count('(') - line.count(')')
            if depth == 0:
                try:
                    yield start, parse_tree(''.join(block))[0]
                except ValueError as error:
                    fail(f'{path}:{start}: {error}')
                block = None


def field(cell, key):
    for item in cell[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def largest(value):
    numbers = [number for number in ' '.join(value).split(':') if number]
    return max(float(number) for number in numbers) if numbers else None


def port_spec(item):
    # (COND name (posedge pin)), (posedge pin) or pin
    condition = None
    if isinstance(item, list) and item[0] == 'COND':
        if len(item) != 3 or isinstance(item[1], list):
            raise ValueError(f'condition {item} is not a plain signal')
        condition = item[1]
        item = item[2]
    if isinstance(item, list):
        edge, pin = item
        if edge not in ('posedge', 'negedge'):
            raise ValueError(f'edge {edge}')
    else:
        edge, pin = None, item
    return condition, edge, pin


def delay_paths(cell, where):
    # the simulator reads no COND, so each arc keeps its unconditional delay, or the largest conditional one
    plain = {}
    conditional = {}
    delay = field(cell, 'DELAY')
    if delay is None:
        return []
    for section in delay[1:]:
        if section[0] != 'ABSOLUTE':
            fail(f'{where}: {section[0]} delays are not handled')
        for entry in section[1:]:
            target = plain
            if entry[0] == 'COND':
                target = conditional
                entry = entry[-1]
            if entry[0] != 'IOPATH' or isinstance(entry[1], list) or len(entry) not in (4, 5):
                fail(f'{where}: unread delay entry {entry}')
            key = (entry[1], entry[2])
            values = [largest(entry[3]), largest(entry[-1])]
            if key in target:
                values = [max(filter(lambda value: value is not None, pair), default=None)
                          for pair in zip(values, target[key])]
            target[key] = values
    for key, values in conditional.items():
        plain.setdefault(key, values)
    return [(source, sink, values) for (source, sink), values in plain.items()]


def model_paths(paths):
    # vector paths of the kit's models, whose delays the simulator can't annotate bit by bit
    found = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*module\s+(\w+)', line)
                if match:
                    module = match.group(1)
                match = re.match(r'\s*\((?:posedge|negedge)?\s*(\w+)\s*\*>\s*\((\w+)\s*:\s*\w+\)\)\s*=\s*'
                                 r'\(([\d.]+),\s*([\d.]+)\);', line)
                if match and module:
                    found[(module, match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return found


def format_delay(value):
    return '()' if value is None else f'({value:.4f})'


# timing checks

def collect_checks(cell, where, checks, widths):
    instance = field(cell, 'INSTANCE')[1]
    timing = field(cell, 'TIMINGCHECK')
    if timing is None:
        return
    for entry in timing[1:]:
        kind = entry[0]
        try:
            if kind == 'WIDTH':
                condition, edge, pin = port_spec(entry[1])
                value = largest(entry[2])
                if condition or value is None or edge is None:
                    raise ValueError('conditional, empty or edgeless width')
                widths[instance][(pin, edge)] = round(value * 1000)
                continue
            if kind not in ('SETUP', 'HOLD', 'RECOVERY', 'REMOVAL'):
                raise ValueError(f'{kind} is not handled')
            data_condition, data_edge, data_pin = port_spec(entry[1])
            reference_condition, reference_edge, reference_pin = port_spec(entry[2])
            value = largest(entry[3])
        except (ValueError, IndexError, TypeError) as error:
            fail(f'{where}: unread timing check {entry} ({error})')
        if data_condition != reference_condition:
            fail(f'{where}: data and reference conditions differ in {entry}')
        if reference_edge != 'posedge':
            fail(f'{where}: reference edge {reference_edge} is not handled')
        if value is None:
            continue
        side = 'setup' if kind in ('SETUP', 'RECOVERY') else 'hold'
        group = checks[(instance, reference_pin, reference_condition or '')]
        for edge in [data_edge] if data_edge else ['posedge', 'negedge']:
            key = (side, 'rise' if edge == 'posedge' else 'fall')
            group[data_pin][key] = max(round(value * 1000), group[data_pin].get(key, -10**9))


def vector(values):
    return '{' + ', '.join(f"32'sd{value}" if value >= 0 else f"-32'sd{-value}" for value in values) + '}'


def names(pins):
    for pin in pins:
        if len(pin) > NAME_BYTES:
            fail(f'pin name {pin} is longer than {NAME_BYTES} characters')
    return '{' + ', '.join(f'{NAME_BYTES * 8}\'("{pin}")' for pin in pins) + '}'


def drop_asynchronous(checks, patterns):
    # pins that take an asynchronous signal keep their pulse widths but lose the window
    for pattern in patterns:
        instance_pattern, pin = pattern.rsplit('.', 1)
        matched = 0
        for (instance, _, _), pins in checks.items():
            if fnmatch.fnmatchcase(instance, instance_pattern) and pin in pins:
                pins[pin] = {}
                matched += 1
        if not matched:
            fail(f'asynchronous pin {pattern} matches no timing check')
        print(f'{pattern}: no window on {matched} pins')


def write_checks(path, checks, widths, scope):
    count = 0
    pins_checked = 0
    with open(path, 'w') as handle:
        handle.write('// generated by scripts/latency_prepare.py from the timing checks of the delay file\n')
        handle.write('module latency_checks;\n\n')
        for (instance, reference, condition), pins in sorted(checks.items()):
            ordered = sorted(pins, reverse=True)
            width = widths.get(instance, {})
            enable = f'{scope}.{instance}.{condition}' if condition else "1'b1"
            parameters = [
                f'.pins({len(ordered)})',
                f'.setup_rise({vector([pins[pin].get(("setup", "rise"), 0) for pin in ordered])})',
                f'.setup_fall({vector([pins[pin].get(("setup", "fall"), 0) for pin in ordered])})',
                f'.hold_rise({vector([pins[pin].get(("hold", "rise"), 0) for pin in ordered])})',
                f'.hold_fall({vector([pins[pin].get(("hold", "fall"), 0) for pin in ordered])})',
                f'.high_width({vector([width.pop((pin, "posedge"), 0) for pin in ordered])})',
                f'.low_width({vector([width.pop((pin, "negedge"), 0) for pin in ordered])})',
                f'.reference_high({width.pop((reference, "posedge"), 0)})',
                f'.reference_low({width.pop((reference, "negedge"), 0)})',
                f'.pin_names({names(ordered)})',
                f'.instance_name("{instance}")',
                f'.reference_name("{reference}")',
            ]
            data = ', '.join(f'{scope}.{instance}.{pin}' for pin in ordered)
            handle.write(f'  timing_window #({", ".join(parameters)})\n'
                         f'    check_{count} (.reference({scope}.{instance}.{reference}), .enable({enable}), '
                         f'.data({{{data}}}));\n')
            count += 1
            pins_checked += len(ordered)
        handle.write('\nendmodule\n')
    left = {instance: pins for instance, pins in widths.items() if pins}
    if left:
        instance = sorted(left)[0]
        fail(f'{len(left)} instances have widths on pins without a window check, first {instance}: {left[instance]}')
    return count, pins_checked


def delays(arguments):
    directory = os.path.abspath(arguments.directory)
    cells = os.path.join(directory, 'cells')
    os.makedirs(cells, exist_ok=True)
    renames = {}
    with open(arguments.renames) as handle:
        for line in handle:
            old, new = line.split()
            renames[re.sub(r'\\(.)', r'\1', old)] = new
    head, instances = read_netlist(arguments.netlist, renames)
    by_name = {instance.name: instance for instance in instances}
    if len(by_name) != len(instances):
        fail('instance names repeat after renaming')

    # per-instance delay files, read through a scope handle because the simulator looks every name of a
    # flat delay file up among all the top's objects, which takes hours at this size
    wires = []
    checks = defaultdict(lambda: defaultdict(dict))
    widths = defaultdict(dict)
    annotated = 0
    interconnects = 0
    vector_paths = model_paths(arguments.model)
    bit_paths = []
    with open(arguments.sdf) as handle:
        header = ''.join(line for line in itertools.islice(handle, 12) if line.strip().startswith(
            ('(SDFVERSION', '(DIVIDER', '(TIMESCALE')))
    with open(os.path.join(directory, 'annotate.v'), 'w') as annotate:
        annotate.write('// generated by scripts/latency_prepare.py from the delay file\n')
        annotate.write('module latency_annotate;\n\n  initial begin\n')
        for start, cell in read_cells(arguments.sdf):
            where = f'{arguments.sdf}:{start}'
            name = field(cell, 'INSTANCE')
            cell_type = field(cell, 'CELLTYPE')[1].strip('"')
            if len(name) == 1:
                # wires, as a delay on each sink pin's own copy of the net
                for section in field(cell, 'DELAY')[1:]:
                    for entry in section[1:]:
                        if entry[0] != 'INTERCONNECT':
                            fail(f'{where}: unread top entry {entry[0]}')
                        values = [largest(value) for value in entry[3:]]
                        if len(values) not in (1, 2):
                            fail(f'{where}: unread wire delay {entry}')
                        wires.append((entry[1], entry[2], values[0], values[-1]))
                continue
            instance = name[1]
            if '\\' in instance:
                fail(f'{where}: escaped instance name {instance}')
            if instance not in by_name:
                fail(f'{where}: instance {instance} is not in {arguments.netlist}')
            if by_name[instance].cell != cell_type:
                fail(f'{where}: {instance} is a {by_name[instance].cell}, not a {cell_type}')
            paths = []
            for source, sink, values in delay_paths(cell, where):
                if '[' in sink:
                    bit_paths.append((instance, source, sink, values, where))
                else:
                    paths.append((source, sink, values))
            collect_checks(cell, where, checks, widths)
            if not paths:
                continue
            with open(os.path.join(cells, instance + '.sdf'), 'w') as target:
                target.write(f'(DELAYFILE\n{header}(CELL\n (CELLTYPE "{cell_type}")\n (INSTANCE)\n (DELAY\n  (ABSOLUTE\n')
                for source, sink, (rise, fall) in paths:
                    target.write(f'   (IOPATH {source} {sink} {format_delay(rise)} {format_delay(fall)})\n')
                target.write('  )\n )\n)\n)\n')
            annotate.write(f'    $sdf_annotate("{cells}/{instance}.sdf", {arguments.scope}.{instance});\n')
            annotated += 1
        annotate.write('  end\n\nendmodule\n')

    # each wire's delay sits between the driver's net and the sink pin
    added = []
    moved = []
    wires.sort(key=lambda wire: '.' not in wire[1])
    for source, sink, rise, fall in wires:
        if max(rise or 0.0, fall or 0.0) < 0.0005:
            continue
        if '.' in sink:
            instance, pin = sink.split('.', 1)
            if instance not in by_name:
                fail(f'wire sink {sink} is not in the netlist')
            nets, index = by_name[instance].net(pin)
        else:
            # an output port: its driver gets a copy of the net, and the port follows it
            instance, pin = source.split('.', 1)
            nets, index = by_name[instance].net(pin)
            if nets[index] != sink:
                if not arguments.edited:
                    fail(f'{source} drives {nets[index]}, not the port {sink}')
                moved.append(sink)
                continue
        if '.' in source:
            driver, driver_pin = source.split('.', 1)
            driver_nets, driver_index = by_name[driver].net(driver_pin)
            driven = driver_nets[driver_index]
        else:
            driven = source
        net = nets[index]
        if net != driven and '.' in sink:
            # an edited netlist keeps the delay on the sink pin, whatever now drives it
            if not arguments.edited:
                fail(f'{source} drives {driven}, but {sink} is on {net}')
            moved.append(sink)
        copy = f'wire_delay_{len(added)}'
        nets[index] = copy
        if '.' in sink:
            added.append((copy, copy, net, rise, fall))
        else:
            added.append((copy, net, copy, rise, fall))
        interconnects += 1

    # a vector path's bits get the rest of their delay past the model's own
    for instance, source, sink, (rise, fall), where in bit_paths:
        cell = by_name[instance].cell
        bus = sink.split('[')[0]
        if (cell, source, bus) not in vector_paths:
            fail(f'{where}: no model path {source} *> {bus} of {cell} for {sink}')
        model_rise, model_fall = vector_paths[(cell, source, bus)]
        rise = (rise if rise is not None else model_rise) - model_rise
        fall = (fall if fall is not None else model_fall) - model_fall
        if min(rise, fall) < 0:
            fail(f'{where}: {instance} {source} to {sink} is faster than the model\'s own {model_rise} ns')
        nets, index = by_name[instance].net(sink)
        copy = f'memory_delay_{len(added)}'
        added.append((copy, nets[index], copy, rise, fall))
        nets[index] = copy

    with open(os.path.join(directory, 'netlist.v'), 'w') as target:
        target.write('`timescale 1ns / 1ps\n')
        target.write('// generated by scripts/latency_prepare.py from the final netlist and its delay file\n')
        target.writelines(head)
        for copy, left, right, rise, fall in added:
            target.write(f' wire {copy};\n')
        for instance in instances:
            target.write(instance.write())
        for copy, left, right, rise, fall in added:
            target.write(f' assign #({rise or 0.0:.4f}, {fall or 0.0:.4f}) {left} = {right};\n')
        target.write('endmodule\n')

    drop_asynchronous(checks, arguments.asynchronous)
    count, pins_checked = write_checks(os.path.join(directory, 'checks.v'), checks, widths, arguments.scope)
    print(f'{len(instances)} instances, {len(renames)} renamed, {annotated} delay files, '
          f'{interconnects} wire delays ({len(moved)} on pins the netlist moved), {len(bit_paths)} memory output delays, '
          f'{count} window checks on {pins_checked} pins')


def frames(arguments):
    # the model's coefficient loads: a frame counts when every subchannel past the first gets an entry the loop
    # has written, and the frame's last pair leaves within the lines run
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))
    from scr_model import ENTRY_DEFAULT, LATENCY, Block, compensate_gain, entry_values, gain_compensation
    lines = []
    with open(arguments.case) as handle:
        for text in handle:
            if text.startswith('#') or not text.strip():
                continue
            fields = [int(word, 16) for word in text.split()]
            lines.append(fields[:7] + [fields[11]])
            if len(lines) == arguments.lines:
                break
    block = Block(lanes=False)
    gain, phase, slope = entry_values(ENTRY_DEFAULT)
    default = (compensate_gain(gain, gain_compensation(block.iterations)), phase, slope)
    frame_loads = []
    for number, line in enumerate(lines):
        block.step(line)
        if line[3] and block.synced and block.pos & 15 == 0:
            if block.pos == 0:
                frame_loads.append([])
            if frame_loads:
                frame_loads[-1].append((number, block.coefficients[:3]))
    corrected = []
    for loads in frame_loads:
        if len(loads) == 16 and loads[-1][0] + 16 + LATENCY <= len(lines) \
                and all(values != default for _, values in loads[1:]):
            corrected.append(loads)
    distinct = {values for loads in corrected for _, values in loads[1:]}
    first = corrected[0][0][0] if corrected else -1
    print(f'corrected_frames {len(corrected)} first_line {first} distinct_coefficients {len(distinct)}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    delay = commands.add_parser('delays')
    delay.add_argument('--renames', required=True)
    delay.add_argument('--netlist', required=True)
    delay.add_argument('--sdf', required=True)
    delay.add_argument('--directory', required=True)
    delay.add_argument('--model', action='append', default=[])
    delay.add_argument('--edited', action='store_true')
    delay.add_argument('--asynchronous', action='append', default=[])
    delay.add_argument('--scope', default='latency_tb.dut')
    delay.set_defaults(run=delays)
    frame = commands.add_parser('frames')
    frame.add_argument('case')
    frame.add_argument('lines', type=int)
    frame.set_defaults(run=frames)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
