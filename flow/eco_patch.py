#!/usr/bin/env python3
"""Functional patch from a routed netlist to a new synthesized netlist.

usage: eco_patch.py ROUTED.v NEW.v PATCH.tcl REPORT.txt REMOVED.toml LIBERTY...

Registers, clock gates, banks, ports and tie cells are matched by name between the two netlists. Every other net
is known by its simulated value over random patterns of those sources. A sink (register data pin, clock gate
enable, bank input or output port) whose value differs, or that the routed netlist lacks, gets the fan-in cone of
the new netlist copied in, down to nets that the routed netlist already carries with the same value. Gates of the
routed netlist that then drive nothing are listed for removal. Equal values on random patterns are not a proof: the
equivalence check of the finished layout against the new netlist is.
"""

import hashlib
import re
import sys
from collections import Counter, defaultdict

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
PREFIX = 'eco1_'
BUFFERS = re.compile(r'^sg13g2_(buf|dlygate)')
ANTENNA = re.compile(r'^sg13g2_antenna')
TIE = re.compile(r'^sg13g2_tie')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = {'pins': {}, 'function': {}, 'sequential': False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    cell['pins'][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell['function'][pin] = match.group(1)
                if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                    cell['sequential'] = True
            depth += line.count('{') - line.count('}')
            if cell_depth is not None and depth <= cell_depth:
                cell = pin = None
                cell_depth = None
    return cells


def read_netlist(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(');') + 2:]
    ports = {}
    for match in re.finditer(r'\b(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', body):
        names = [name.strip() for name in match.group(5).split(',')]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
    if re.search(r'\bassign\b', body):
        sys.exit(f'{path}: assign statements are not handled')
    instances = {}
    for match in re.finditer(r'(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;', body, flags=re.S):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'wire', 'module', 'inout'):
            continue
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', connections):
            net = connection.group(2).strip()
            if net:
                pins[connection.group(1)] = net.lstrip('\\')
        instances[name.lstrip('\\')] = (cell, pins)
    return ports, instances


def register_key(name):
    return name.split('$', 1)[0]


def random_value(key):
    value = 0
    seed = key.encode()
    for block in range(PATTERNS // 256):
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + bytes([block])).digest(), 'big')
    return value


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in liberty:
                sys.exit(f'{path}: no Liberty view of {cell} ({name})')
            directions = liberty[cell]['pins']
            for pin, net in pins.items():
                if directions.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                elif directions.get(pin) == 'input':
                    self.loads[net].append((name, pin))
        self.values = {}

    def cell(self, name):
        return self.liberty[self.instances[name][0]]

    def is_source(self, name):
        cell = self.cell(name)
        return cell['sequential'] or not cell['function'] or self.instances[name][0].startswith('RM_')

    def source_key(self, net):
        """name of what drives a net, where it is a source matched by name"""
        if net in self.ports and self.ports[net] == 'input':
            return 'port:' + net
        if net not in self.driver:
            return 'undriven:' + net
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if TIE.match(cell):
            return 'tie:' + cell
        if self.is_source(name):
            return f'source:{register_key(name)}/{pin}'
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key == 'tie:sg13g2_tiehi':
                    self.values[current] = MASK
                elif key == 'tie:sg13g2_tielo':
                    self.values[current] = 0
                else:
                    self.values[current] = random_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_name, pins = self.instances[name]
            cell = self.liberty[cell_name]
            inputs = [pins[p] for p, d in cell['pins'].items() if d == 'input' and p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = cell['function'][pin]
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', '0', expression))
            environment = {p: self.values[pins[p]] for p, d in cell['pins'].items() if d == 'input' and p in pins}
            environment['MASK'] = MASK
            self.values[current] = eval(expression, {}, environment) & MASK
            stack.pop()
        return self.values[net]


def sinks(netlist):
    """every compared input: register and clock gate data pins, bank inputs and output ports"""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.is_source(name) or TIE.match(cell) or ANTENNA.match(cell):
            continue
        for pin, net in pins.items():
            if netlist.cell(name)['pins'].get(pin) != 'input':
                continue
            if pin in ('CLK', 'A_CLK', 'B_CLK', 'SCE', 'SCD', 'RESET_B') and not cell.startswith('sg13g2_slgcp'):
                continue
            if cell.startswith('sg13g2_slgcp') and pin in ('CLK', 'SCE'):
                continue
            found[f'{register_key(name)}/{pin}'] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            found['port:' + port] = (None, port, port)
    return found


def main():
    sys.setrecursionlimit(100000)
    routed_path, new_path, patch_path, report_path, removed_path = sys.argv[1:6]
    liberty = read_liberty(sys.argv[6:])
    routed = Netlist(routed_path, liberty)
    new = Netlist(new_path, liberty)

    # nets of the routed netlist by value, logic only
    by_value = {}
    for net, (name, pin) in routed.driver.items():
        if routed.source_key(net) is not None:
            continue
        value = routed.value(net)
        ones = bin(value).count('1')
        if ones < PATTERNS // 64 or ones > PATTERNS - PATTERNS // 64:
            continue
        best = by_value.get(value)
        if best is None or (BUFFERS.match(routed.instances[best[1]][0]) and not BUFFERS.match(routed.instances[name][0])):
            by_value[value] = (net, name)

    # sources by name
    routed_sources = {}
    for name in routed.instances:
        if routed.is_source(name):
            routed_sources[register_key(name)] = name

    new_sinks = sinks(new)
    routed_sinks = sinks(routed)
    changed = []
    for key, (name, pin, net) in sorted(new_sinks.items()):
        if key not in routed_sinks:
            changed.append((key, 'added'))
        elif new.value(net) != routed.value(routed_sinks[key][2]):
            changed.append((key, 'changed'))
    missing = sorted(set(routed_sinks) - set(new_sinks))

    # cells to copy, from each changed sink down to known nets
    new_instances = {}
    net_map = {}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        key = new.source_key(net)
        if key is not None:
            if key.startswith('port:'):
                mapped = net
                loads = routed.loads.get(net, [])
                if len(loads) == 1 and BUFFERS.match(routed.instances[loads[0][0]][0]):
                    cell, pins = routed.instances[loads[0][0]]
                    mapped = [n for p, n in pins.items() if liberty[cell]['pins'].get(p) == 'output'][0]
            elif key.startswith('source:'):
                source, pin = key[len('source:'):].rsplit('/', 1)
                if source in routed_sources:
                    pins = routed.instances[routed_sources[source]][1]
                    if pin not in pins:
                        sys.exit(f'{routed_sources[source]} has no pin {pin}')
                    mapped = pins[pin]
                else:
                    copy_instance(new.driver[net][0])
                    mapped = PREFIX + net
            elif key.startswith('tie:'):
                copy_instance(new.driver[net][0])
                mapped = PREFIX + net
            else:
                sys.exit(f'new netlist: {key}')
        else:
            value = new.value(net)
            if value in by_value:
                mapped = by_value[value][0]
            else:
                copy_instance(new.driver[net][0])
                mapped = PREFIX + net
        net_map[net] = mapped
        return mapped

    def copy_instance(name):
        if name in new_instances:
            return
        cell, pins = new.instances[name]
        new_instances[name] = None
        connections = {}
        directions = liberty[cell]['pins']
        for pin, net in pins.items():
            if directions.get(pin) == 'output':
                connections[pin] = PREFIX + net
                net_map[net] = PREFIX + net
        for pin, net in pins.items():
            if directions.get(pin) == 'input':
                if new.is_source(name) and pin in ('CLK', 'A_CLK', 'B_CLK'):
                    connections[pin] = None
                else:
                    connections[pin] = map_net(net)
        kept_name = name if new.is_source(name) and not TIE.match(cell) else PREFIX + name
        new_instances[name] = (kept_name, cell, connections)

    reconnect = []
    for key, kind in changed:
        name, pin, net = new_sinks[key]
        if name is None:
            sys.exit(f'output port {pin} changed, which this script does not patch')
        if kind == 'added':
            copy_instance(name)
        else:
            reconnect.append((routed_sinks[key][0], pin, map_net(net)))

    # clocks of the added registers and gates: the source gate or port in the new netlist
    clocks = []
    for name, (kept_name, cell, connections) in sorted(new_instances.items()):
        for pin, net in connections.items():
            if net is not None:
                continue
            root = new.instances[name][1][pin]
            while root in new.driver and BUFFERS.match(new.instances[new.driver[root][0]][0]):
                root = new.instances[new.driver[root][0]][1]['A']
            if root in new.driver:
                gate = new.driver[root][0]
                if gate in new_instances:
                    root = new_instances[gate][0]
                elif register_key(gate) in routed_sources:
                    root = routed_sources[register_key(gate)]
                else:
                    sys.exit(f'{kept_name} is clocked by {gate}, which the routed netlist lacks')
            clocks.append((kept_name, pin, root))

    # gates of the routed netlist that drive nothing once the changed sinks are moved
    dropped = {(name, pin) for name, pin, net in reconnect}
    load_count = {net: len([l for l in loads if l not in dropped]) for net, loads in routed.loads.items()}
    for _, _, connections in new_instances.values():
        for net in connections.values():
            if net is not None and not net.startswith(PREFIX):
                load_count[net] = load_count.get(net, 0) + 1
    for _, _, net in reconnect:
        if not net.startswith(PREFIX):
            load_count[net] = load_count.get(net, 0) + 1
    for port, direction in routed.ports.items():
        if direction == 'output':
            load_count[port] = load_count.get(port, 0) + 1
    dead = set()
    queue = [routed.instances[name][1][pin] for name, pin in dropped]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        cell, pins = routed.instances[name]
        if name in dead or routed.is_source(name) and not TIE.match(cell):
            continue
        outputs = [n for p, n in pins.items() if liberty[cell]['pins'].get(p) == 'output']
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if liberty[cell]['pins'].get(pin) == 'input':
                load_count[input_net] -= 1
                queue.append(input_net)
    dead_nets = set()
    for name in dead:
        cell, pins = routed.instances[name]
        dead_nets.update(n for p, n in pins.items() if liberty[cell]['pins'].get(p) == 'output')
    for name, (cell, pins) in routed.instances.items():
        if ANTENNA.match(cell) and set(pins.values()) <= dead_nets:
            dead.add(name)

    # patch
    def tcl(word):
        return '{' + word + '}'

    with open(patch_path, 'w') as out:
        out.write(f'# generated by flow/eco_patch.py from {routed_path} and {new_path}\n')
        out.write('set eco_added {\n')
        for name, (kept_name, cell, connections) in sorted(new_instances.items(), key=lambda item: item[1][0]):
            pins = ' '.join(f'{pin} {tcl(net if net is not None else "")}' for pin, net in sorted(connections.items()))
            out.write(f'    {{{tcl(kept_name)} {cell} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_reconnect {\n')
        for name, pin, net in reconnect:
            out.write(f'    {{{tcl(name)} {pin} {tcl(net)}}}\n')
        out.write('}\n')
        out.write('set eco_clocks {\n')
        for name, pin, root in clocks:
            out.write(f'    {{{tcl(name)} {pin} {tcl(root)}}}\n')
        out.write('}\n')
        out.write('set eco_removed {\n')
        for name in sorted(dead):
            out.write(f'    {tcl(name)}\n')
        out.write('}\n')

    with open(removed_path, 'w') as out:
        out.write('# cells of release 1.0 that ECO 1 removes as dead logic, written by flow/eco_patch.py and copied here by\n')
        out.write('# make eco1-removed-update; make eco1-removed compares it with the cells that the ECO removes\n')
        out.write('[frozen]\nexcept = [\n')
        for name in sorted(dead):
            out.write(f'    "{name}",\n')
        out.write(']\n')

    with open(report_path, 'w') as out:
        kinds = Counter(kind for _, kind in changed)
        out.write(f'sinks compared: {len(new_sinks)} in the new netlist, {len(routed_sinks)} in the routed one\n')
        out.write(f'sinks added: {kinds["added"]}\nsinks changed: {kinds["changed"]}\n')
        out.write(f'sinks of the routed netlist that the new one lacks: {len(missing)}\n')
        out.write(f'cells copied: {len(new_instances)}\ncells removed: {len(dead)}\n')
        out.write(f'nets reused by value: {sum(1 for n, m in net_map.items() if not m.startswith(PREFIX))}\n')
        out.write('\ncells copied by type\n')
        for cell, count in Counter(cell for _, cell, _ in new_instances.values()).most_common():
            out.write(f'  {cell} {count}\n')
        out.write('\ncells removed by type\n')
        for cell, count in Counter(routed.instances[name][0] for name in dead).most_common():
            out.write(f'  {cell} {count}\n')
        out.write('\nsinks added or changed, by register group\n')
        groups = Counter((re.sub(r'\[\d+\]', '[*]', key), kind) for key, kind in changed)
        for (group, kind), count in sorted(groups.items()):
            out.write(f'  {kind} {count} {group}\n')
        for key in missing:
            out.write(f'  lacking {key}\n')
    print(open(report_path).read().split('\ncells copied by type')[0])
    if missing:
        sys.exit('the new netlist lacks sinks of the routed netlist')


if __name__ == '__main__':
    main()
