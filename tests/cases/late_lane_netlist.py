#!/usr/bin/env python3
# usage: tests/cases/late_lane_netlist.py FINAL.v LATE.v
# a bad input for scripts/latency_check: the odd-bin lane (sw_data[63:32]) gets one more register ahead of its
# output buffers, clocked and reset like the output flop it follows, so that lane leaves one cycle late
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\w+) \(')
PIN = re.compile(r'\.(\w+)\((\\\S+ |[\w$]+(?:\[\d+\])?)\)')
OUTPUTS = ('X', 'Y', 'Q')


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    lines = text.splitlines(keepends=True)

    # instances with their scalar pins, and the driver of every net
    instances = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(');'):
            index += 1
        body = ''.join(lines[first:index + 1])
        instances.append({'cell': match.group(1), 'name': match.group(2).strip(), 'lines': (first, index),
                          'pins': dict(PIN.findall(body))})
        index += 1
    drivers = {}
    for instance in instances:
        for pin, net in instance['pins'].items():
            if pin in OUTPUTS:
                drivers[net.strip()] = instance

    wires = []
    added = []
    for bit in range(32, 64):
        port = f'sw_data[{bit}]'
        output = drivers.get(port)
        if output is None or 'A' not in output['pins']:
            sys.exit(f'{port} is not driven by a buffer')
        feed = output['pins']['A']
        flop = drivers.get(feed.strip())
        while flop is not None and flop['cell'].startswith('sg13g2_buf'):
            flop = drivers.get(flop['pins']['A'].strip())
        if flop is None or 'CLK' not in flop['pins']:
            sys.exit(f'no output flop behind {port}')
        late = f'late_sw_data_{bit}'
        first, last = output['lines']
        for number in range(first, last + 1):
            lines[number] = lines[number].replace(f'.A({feed})', f'.A({late})')
        wires.append(f' wire {late};\n')
        added.append(f' sg13g2_dfrbpq_1 {late}_reg (.CLK({flop["pins"]["CLK"]}),\n'
                     f'    .D({feed}),\n    .RESET_B({flop["pins"]["RESET_B"]}),\n    .Q({late}));\n')

    end = max(number for number, line in enumerate(lines) if line.startswith('endmodule'))
    lines[end:end] = added
    start = instances[0]['lines'][0]
    lines[start:start] = wires
    with open(target, 'w') as handle:
        handle.writelines(lines)
    print(f'{target}: 32 registers added ahead of the sw_data[63:32] buffers')


if __name__ == '__main__':
    main()
