#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin.end():pin.end() + 3000].split('pin (')[0])
                if function and direction and direction.group(1) == 'output':
                    functions[pin.group(1)] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            cells.setdefault(name, {'pins': pins, 'sequential': sequential, 'functions': functions,
                                    'area': float(area.group(1)) if area else 0.0})
    return cells

# NETLISTS

def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    name = re.sub(r'\s+\[', '[', name)
    return name.replace('\\', '')


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    insts = {}
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ('input', 'output', 'inout'):
            rest = statement.strip()[len(keyword):].strip()
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            names = (width.group(3) if width else rest).split(',')
            for name in names:
                name = clean(name)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ('module', 'wire', 'endmodule', 'assign', 'reg', 'supply0', 'supply1'):
            if keyword == 'assign':
                raise SystemExit(f'eco_plan: {path} has an assign statement, which is not read')
            continue
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
            if not statement:
                continue
        master_match = re.match(r'([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
        if not master_match:
            raise SystemExit(f'eco_plan: cannot read statement in {path}: {statement[:120]}')
        master, name, body = master_match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+(?:\s+\[\d+\])?\s*|[^()\s]*)\s*\)', body):
            net = pin.group(2).strip()
            if net.startswith('{'):
                members = [clean(m) for m in net[1:-1].split(',')]
                for index, member in enumerate(reversed(members)):
                    if member:
                        pins[f'{pin.group(1)}[{index}]'] = member
            elif net:
                pins[pin.group(1)] = clean(net)
        insts[clean(name)] = (master, pins)
    return ports, insts


def read_def_places(path):
    places = {}
    units = 1000
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components and line.lstrip().startswith('-'):
                words = line.split()
                name = clean(words[1])
                match = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, units


class Design:
    """A flat netlist with drivers and loads by net."""

    def __init__(self, path, library):
        self.ports, self.insts = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('PORT', name)
            else:
                self.loads[name].append(('PORT', name))
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f'eco_plan: no Liberty cell {master} for {name}')
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, cell['pins'].get(pin.split('[')[0]))
                if direction is None:
                    raise SystemExit(f'eco_plan: {master} has no pin {pin}')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_cut_cell(self, name):
        master = self.insts[name][0]
        cell = self.library[master]
        return cell['sequential'] or master.startswith('RM_')

    def is_constant(self, net):
        return net in ("1'b0", "1'b1", "1'h0", "1'h1")

    def output_pins(self, name):
        master, pins = self.insts[name]
        cell = self.library[master]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) == 'output']

    def input_pins(self, name):
        master, pins = self.insts[name]
        cell = self.library[master]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(cell, pin) != 'output']

    @staticmethod
    def direction(cell, pin):
        return cell['pins'].get(pin, cell['pins'].get(pin.split('[')[0]))

# SIGNATURES
# Every net gets the values it takes on random patterns at the cut points:
# register and macro outputs, ports and constants, each drawn from its name.
# Nets with equal signatures are taken as equal, and the equivalence check of
# the finished layout against the RTL proves the whole result.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def pattern(key):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), 'big')
    generator = random.Random(seed)
    value = generator.getrandbits(WIDTH)
    # a quarter of the patterns lean to 0 and a quarter to 1, so that wide
    # compares meet their constants now and then
    low = value & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    high = value | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
    quarter = WIDTH // 4
    return (value & ((1 << (2 * quarter)) - 1)) | (low & (((1 << quarter) - 1) << (2 * quarter))) \
        | (high & (((1 << quarter) - 1) << (3 * quarter)))


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return eval('lambda v: ' + expression)


class Signatures:
    def __init__(self, design, held):
        self.design = design
        self.held = held
        self.values = {}
        self.compiled = {}

    def cut(self, net):
        design = self.design
        if design.is_constant(net):
            return MASK if net[-1] == '1' else 0
        driver = design.driver.get(net)
        if driver is None:
            return pattern(('undriven', net))
        inst, pin = driver
        if inst == 'PORT':
            if pin in self.held:
                return MASK if self.held[pin] else 0
            return pattern(('port', pin))
        if design.is_cut_cell(inst):
            if pin == 'Q_N':
                return ~pattern(('cut', inst, 'Q')) & MASK
            return pattern(('cut', inst, pin))
        master = design.insts[inst][0]
        if master.startswith('sg13g2_tielo'):
            return 0
        if master.startswith('sg13g2_tiehi'):
            return MASK
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.design.library[master]['functions'].get(pin)
            if text is None:
                raise SystemExit(f'eco_plan: no function for {master}/{pin}')
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def of(self, start):
        values = self.values
        if start in values:
            return values[start]
        design = self.design
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = self.cut(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            inst, pin = design.driver[net]
            inputs = design.input_pins(inst)
            missing = [n for _, n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 3_000_000:
                    raise SystemExit('eco_plan: a combinational loop or a cone too deep')
                continue
            master = design.insts[inst][0]
            values[net] = self.function(master, pin)({p: values[n] for p, n in inputs}) & MASK
            stack.pop()
        return values[start]


def endpoint_pins(design):
    points = []
    for name in design.insts:
        if design.is_cut_cell(name):
            for pin, net in design.input_pins(name):
                points.append((name, pin, net))
    return points


# PLAN


def base_function(master):
    return re.sub(r'_\d+$', '', master)


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--base-netlist', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--scan-flops', nargs='+', required=True, help='PLAIN:SCAN pairs')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--leaf-reach', type=float, default=40.0,
                        help='um from a leaf buffer within which a new register may join that leaf')
    parser.add_argument('--group-reach', type=float, default=60.0,
                        help='um within which new registers share a new clock buffer')
    parser.add_argument('--spares', required=True, help='spare cell plan')
    parser.add_argument('--spares-patch', required=True, help='odb edits that add the spares')
    parser.add_argument('--hold', nargs='*', default=[], help='inputs held at a constant, NAME=0|1')
    parser.add_argument('--skip-ports', nargs='*', default=[], help='output ports left out, as patterns')
    parser.add_argument('--whole-cones', action='store_true',
                        help='rebuild every changed cone back to registers and ports')
    parser.add_argument('--forced', help='register and macro pins to patch whatever the patterns show')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--added', required=True, help='list of added instances, for the frozen check')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Design(args.base_synth, library)
    new = Design(args.new_synth, library)
    layout = Design(args.base_netlist, library)
    places, _ = read_def_places(args.base_def)
    scan_twin = dict(pair.split(':') for pair in args.scan_flops)

    held = {}
    for item in args.hold:
        name, value = item.split('=')
        held[name] = int(value)
    new_values = Signatures(new, held)
    layout_values = Signatures(layout, held)

    removed = sorted(name for name in base.insts if base.is_cut_cell(name) and name not in new.insts)
    if removed:
        raise SystemExit(f'eco_plan: the new netlist lacks {len(removed)} registers or macros of the base, '
                         f'such as {removed[:3]}; only additions are planned')
    added_cut = sorted(name for name in new.insts if new.is_cut_cell(name) and name not in base.insts)
    for name in added_cut:
        if name in layout.insts:
            raise SystemExit(f'eco_plan: new register {name} already stands in the layout')
    missing = sorted(name for name in new.insts if new.is_cut_cell(name) and name not in added_cut
                     and name not in layout.insts)
    if missing:
        raise SystemExit(f'eco_plan: {len(missing)} registers are not in the layout, such as {missing[:3]}')

    # CHANGED POINTS
    # A register or macro input whose value differs on any pattern is
    # changed. Clock pins are left to the trees. Points that the patterns
    # cannot reach are named in the forced list.
    forced = []
    if args.forced:
        for line in open(args.forced):
            line = line.split('#')[0].strip()
            if not line:
                continue
            words = line.split()
            name, pin = words[0].rsplit('/', 1)
            if len(words) > 1:
                # NAME[n]/PIN A-B C-D: the bits A to B and C to D
                if words[1] != 'bits' or '[n]' not in name:
                    raise SystemExit(f'eco_plan: cannot read the forced point {line}')
                for span in words[2:]:
                    low, high = (int(v) for v in span.split('-'))
                    for bit in range(low, high + 1):
                        forced.append([re.compile(re.escape(name.replace('[n]', f'[{bit}]')) + r'(\$.*)?'), pin, 0])
                continue
            forced.append([re.compile('.*'.join(re.escape(part) for part in name.split('*'))), pin, 0])
    changed = []
    compared = 0
    by_patterns = 0
    for inst, pin, net in endpoint_pins(new):
        if inst in added_cut or pin == 'CLK':
            continue
        layout_net = layout.insts[inst][1].get(pin)
        if layout_net is None:
            raise SystemExit(f'eco_plan: {inst} has no pin {pin} in the layout')
        compared += 1
        differs = new_values.of(net) != layout_values.of(layout_net)
        by_patterns += differs
        named = False
        for entry in forced:
            if entry[1] == pin and entry[0].fullmatch(inst):
                entry[2] += 1
                named = True
        if differs or named:
            changed.append((inst, pin))
    for pattern_, pin, count in forced:
        if count == 0:
            raise SystemExit(f'eco_plan: the forced point {pattern_.pattern}/{pin} matches no register or macro pin')
    for name, direction in new.ports.items():
        if direction != 'output' or any(re.fullmatch(p, name) for p in args.skip_ports):
            continue
        compared += 1
        if new_values.of(name) != layout_values.of(name):
            raise SystemExit(f'eco_plan: output port {name} changed, which is not planned')

    # Every net of the layout by its signature, so that the patch reads
    # what the base already computes
    by_value = defaultdict(list)
    for net in list(layout.driver):
        by_value[layout_values.of(net)].append(net)

    # New nets get plain names, since the layout database reads a name that
    # ends in an index as a bit of a bus.
    def register_net(net):
        return 'eco_' + re.sub(r'[\[\]]', '_', net)

    new_cells = {}       # patch instance -> (master, {pin: ref})
    new_nets = set()
    source_of = {}       # new-synthesis net -> ref
    reused = 0
    cut_reads = 0

    # A net that only buffers and inverters lead to from a register, a
    # macro, a port or a clock mux is safe to take from the base by its
    # signature, as are the clocks and resets of new registers.
    def buffered_cut(net):
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None:
                return False
            inst, pin = driver
            if inst == 'PORT' or new.is_cut_cell(inst):
                return True
            master, pins = new.insts[inst]
            function = base_function(master)
            if function in ('sg13g2_buf', 'sg13g2_inv') or re.match(r'sg13g2_dlygate', master):
                net = pins['A']
            elif function == 'sg13g2_mux2' and inst in clock_cells:
                return True
            else:
                return False
        return False

    def buffer_root(design, net):
        inverted = False
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == 'PORT' or design.is_cut_cell(inst):
                return (inst, pin, inverted)
            master, pins = design.insts[inst]
            function = base_function(master)
            if function == 'sg13g2_buf' or re.match(r'sg13g2_dlygate', master):
                net = pins['A']
            elif function == 'sg13g2_inv':
                net = pins['A']
                inverted = not inverted
            else:
                return (inst, pin, inverted)
        return None

    clock_cells = set()
    for name in added_cut:
        net = new.insts[name][1].get('CLK')
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None or driver[0] == 'PORT' or new.is_cut_cell(driver[0]):
                break
            clock_cells.add(driver[0])
            pins = new.insts[driver[0]][1]
            net = pins.get('A') or pins.get('A0')

    # Without whole cones any net of equal signature serves. A net that
    # buffers a register, macro or port is taken only from that driver's own
    # buffers in the layout.
    def base_options(net, value):
        if value not in by_value:
            return []
        if not buffered_cut(net):
            return [] if args.whole_cones else sorted(by_value[value])
        root = buffer_root(new, net)
        return sorted(option for option in by_value[value] if buffer_root(layout, option) == root)

    def realize(net):
        nonlocal reused, cut_reads
        if net in source_of:
            return source_of[net]
        if new.is_constant(net):
            ref = ('CONST', net[-1])
            source_of[net] = ref
            return ref
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco_plan: net {net} of the new netlist has no driver')
        inst, pin = driver
        if inst != 'PORT' and inst in added_cut:
            ref = ('NEW', register_net(net))
            new_nets.add(ref[1])
            source_of[net] = ref
            return ref
        value = new_values.of(net)
        master = new.insts[inst][0] if inst != 'PORT' else ''
        if master.startswith('sg13g2_tielo') or master.startswith('sg13g2_tiehi'):
            ref = ('CONST', '1' if master.startswith('sg13g2_tiehi') else '0')
        elif base_options(net, value):
            ref = ('BASE', tuple(base_options(net, value)), net)
            if inst == 'PORT' or new.is_cut_cell(inst):
                cut_reads += 1
            else:
                reused += 1
        elif inst == 'PORT' or new.is_cut_cell(inst):
            raise SystemExit(f'eco_plan: {net} has no net in the base layout')
        else:
            ref = ('NEW', 'eco_' + re.sub(r'[\[\]]', '_', net))
            new_nets.add(ref[1])
            source_of[net] = ref
            master, pins = new.insts[inst]
            connections = {}
            for in_pin, in_net in new.input_pins(inst):
                connections[in_pin] = realize(in_net)
            for out_pin, out_net in new.output_pins(inst):
                if out_net == net:
                    connections[out_pin] = ref
                elif new.loads.get(out_net):
                    raise SystemExit(f'eco_plan: {inst} drives two read nets, which is not planned')
            new_cells['eco_' + inst] = (master, connections)
            return ref
        source_of[net] = ref
        return ref

    # REWIRED BASE PINS AND NEW REGISTERS
    rewires = []
    for inst, pin in changed:
        if inst == 'PORT':
            continue
        net = new.insts[inst][1][pin]
        rewires.append((inst, pin, realize(net)))

    for name in added_cut:
        master, pins = new.insts[name]
        cell_master = scan_twin.get(master, master)
        connections = {}
        for pin, net in new.input_pins(name):
            connections[pin] = realize(net)
        for pin, net in new.output_pins(name):
            if net:
                connections[pin] = ('NEW', register_net(net))
                new_nets.add(register_net(net))
        new_cells[name] = (cell_master, connections)

    # PLACES
    # Each new cell starts at the mean of the base pins it meets, drivers of
    # nets with few readers and the registers it feeds, and is then drawn
    # to its new neighbours.
    def ref_anchor(ref):
        if ref[0] != 'BASE':
            return None
        net = ref[2]
        driver = new.driver.get(net)
        if driver and driver[0] != 'PORT' and len(new.loads.get(net, [])) <= 4 and driver[0] in places:
            return places[driver[0]]
        return None

    anchors = defaultdict(list)
    neighbours = defaultdict(set)
    readers = defaultdict(list)
    for name, (master, connections) in new_cells.items():
        for pin, ref in connections.items():
            point = ref_anchor(ref)
            if point:
                anchors[name].append(point)
            if ref[0] == 'NEW':
                readers[ref[1]].append(name)
    drivers_of = {}
    for name, (master, connections) in new_cells.items():
        for pin, ref in connections.items():
            if ref[0] == 'NEW' and library[master]['pins'].get(pin) == 'output':
                drivers_of[ref[1]] = name
    for net, names in readers.items():
        source = drivers_of.get(net)
        for name in names:
            if source and source != name:
                neighbours[name].add(source)
                neighbours[source].add(name)
    for inst, pin, ref in rewires:
        if ref[0] == 'NEW' and ref[1] in drivers_of and inst in places:
            anchors[drivers_of[ref[1]]].append(places[inst])
    position = {}
    for name in new_cells:
        if anchors[name]:
            position[name] = (sum(p[0] for p in anchors[name]) / len(anchors[name]),
                              sum(p[1] for p in anchors[name]) / len(anchors[name]))
    for _ in range(50):
        for name in new_cells:
            points = list(anchors[name]) + [position[other] for other in neighbours[name] if other in position]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [name for name in new_cells if name not in position]
    if unplaced:
        raise SystemExit(f'eco_plan: no place for {len(unplaced)} new cells, such as {unplaced[:3]}')

    # NETS FROM THE BASE
    # A reading pin takes the nearest of its net's candidates. A clock pin
    # takes a leaf of its tree with room under the fanout limit.
    fanout = {net: len(loads) for net, loads in layout.loads.items()}

    def net_place(net):
        driver = layout.driver.get(net)
        if driver and driver[0] != 'PORT' and driver[0] in places:
            return places[driver[0]]
        points = [places[i] for i, _ in layout.loads.get(net, []) if i in places]
        if points:
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def choose(ref, at, clock=False):
        options = list(ref[1])
        if clock:
            options = [net for net in options if fanout.get(net, 0) < args.max_fanout
                       and layout.driver.get(net, ('PORT',))[0] != 'PORT'
                       and any(pin == 'CLK' and layout.is_cut_cell(inst)
                               for inst, pin in layout.loads.get(net, []) if inst != 'PORT')]
            if not options:
                raise SystemExit(f'eco_plan: no clock leaf of {ref[2]} has room under the fanout limit')
        placed = [(distance(at, net_place(net)), net) for net in options if net_place(net)]
        if not placed:
            return options[0]
        return min(placed)[1]

    # CLOCKS OF THE NEW REGISTERS
    # The leaves of the trees are full at the fanout limit. New registers
    # that sit close together share a new clock buffer, of the master of the
    # nearest leaf's buffer, on that buffer's own input net, which then
    # feeds one buffer more at the same level of the tree. A leaf with room
    # within reach serves a register directly.
    leaf_reach = args.leaf_reach
    group_reach = args.group_reach
    clock_net_of = {}
    tree_net_of = {}
    clock_buffers = []
    waiting = sorted(name for name in added_cut if new_cells[name][1].get('CLK', ('',))[0] == 'BASE')
    while waiting:
        name = waiting.pop(0)
        ref = new_cells[name][1]['CLK']
        leaves = [net for net in ref[1] if any(pin == 'CLK' and layout.is_cut_cell(inst)
                                               for inst, pin in layout.loads.get(net, []) if inst != 'PORT')]
        placed_leaves = sorted((distance(position[name], net_place(net)), net) for net in leaves if net_place(net))
        if not placed_leaves:
            raise SystemExit(f'eco_plan: no clock leaf of {ref[2]} for {name}')
        near = [net for gap, net in placed_leaves if gap <= leaf_reach and fanout.get(net, 0) < args.max_fanout]
        if near:
            clock_net_of[name] = near[0]
            tree_net_of[name] = near[0]
            fanout[near[0]] = fanout.get(near[0], 0) + 1
            continue
        parent = None
        for gap, leaf in placed_leaves:
            driver = layout.driver[leaf]
            candidate = layout.insts[driver[0]][1].get('A')
            if candidate and fanout.get(candidate, 0) < args.max_fanout:
                parent = (leaf, candidate, layout.insts[driver[0]][0])
                break
        if parent is None:
            raise SystemExit(f'eco_plan: no clock net of {ref[2]} has room for a new buffer for {name}')
        leaf, parent_net, buffer_master = parent
        group = [name]
        for other in list(waiting):
            if len(group) == args.max_fanout:
                break
            if new_cells[other][1]['CLK'][1] == ref[1] and distance(position[other], position[name]) <= group_reach:
                group.append(other)
                waiting.remove(other)
        buffer = f'eco_clock_{len(clock_buffers)}'
        net = f'{buffer}_net'
        at = (sum(position[g][0] for g in group) / len(group), sum(position[g][1] for g in group) / len(group))
        clock_buffers.append((buffer, buffer_master, at, parent_net, net, group))
        fanout[parent_net] = fanout.get(parent_net, 0) + 1
        new_nets.add(net)
        for member in group:
            clock_net_of[member] = net
            tree_net_of[member] = parent_net

    connections_out = []    # (instance, pin, net)
    for name, (master, connections) in sorted(new_cells.items()):
        for pin, ref in sorted(connections.items()):
            if name in clock_net_of and pin == 'CLK':
                connections_out.append((name, pin, clock_net_of[name]))
            elif ref[0] == 'BASE':
                net = choose(ref, position[name])
                fanout[net] = fanout.get(net, 0) + 1
                connections_out.append((name, pin, net))
            elif ref[0] == 'NEW':
                connections_out.append((name, pin, ref[1]))
            else:
                connections_out.append((name, pin, ref))
    rewire_out = []
    for inst, pin, ref in rewires:
        if ref[0] == 'BASE':
            net = choose(ref, places[inst])
            fanout[net] = fanout.get(net, 0) + 1
            rewire_out.append((inst, pin, net))
        elif ref[0] == 'NEW':
            rewire_out.append((inst, pin, ref[1]))
        else:
            rewire_out.append((inst, pin, ref))

    # SCAN
    # A new register joins a chain next to a base flop on the same clock
    # leaf, between that flop and the flop that feeds its scan input, so
    # that no chain crosses into another tree.
    clock_leaf = clock_net_of
    scan_links = []
    scan_in_of = {}
    for inst, (master, pins) in layout.insts.items():
        if 'SCD' in pins and 'SCE' in pins:
            scan_in_of[inst] = pins['SCD']
    root_cache = {}

    def clock_root(net):
        if net in root_cache:
            return root_cache[net]
        start = net
        inverted = False
        for _ in range(64):
            driver = layout.driver.get(net)
            if driver is None:
                raise SystemExit(f'eco_plan: clock net {net} has no driver')
            inst, pin = driver
            if inst == 'PORT':
                break
            master, pins = layout.insts[inst]
            if re.match(r'sg13g2_(buf|dlygate)', master):
                net = pins['A']
            elif master.startswith('sg13g2_inv'):
                net = pins['A']
                inverted = not inverted
            elif re.match(r'sg13g2_s?lgcp', master):
                net = pins['CLK']
            else:
                break
        root_cache[start] = (driver, inverted)
        return root_cache[start]

    scan_enable_nets = {}
    taken = set()
    for name in added_cut:
        tree = clock_root(tree_net_of[name])
        best = None
        for inst, source_net in scan_in_of.items():
            if inst in taken or inst not in places:
                continue
            gap = distance(places[inst], position[name])
            if best is not None and gap >= best[0]:
                continue
            if clock_root(layout.insts[inst][1]['CLK']) != tree:
                continue
            source = layout.driver.get(source_net)
            if not source or source[0] == 'PORT' or 'CLK' not in layout.insts[source[0]][1]:
                continue
            if not layout.is_cut_cell(source[0]) or clock_root(layout.insts[source[0]][1]['CLK']) != tree:
                continue
            best = (gap, inst)
        if best is None:
            raise SystemExit(f'eco_plan: no scan link on the clock tree of {clock_leaf[name]} for {name}')
        follower = best[1]
        taken.add(follower)
        scan_links.append((name, follower, scan_in_of[follower]))
        scan_enable_nets[name] = layout.insts[follower][1]['SCE']
    for name, follower, source_net in scan_links:
        connections_out.append((name, 'SCD', source_net))
        connections_out.append((name, 'SCE', scan_enable_nets[name]))
        q_net = next(net for inst, pin, net in connections_out if inst == name and pin == 'Q')
        rewire_out.append((follower, 'SCD', q_net))

    # CONSTANTS
    # Each pin held at a constant gets its own tie cell, as the layout's
    # repair does.
    ties = []
    final_connections = []
    for name, pin, net in connections_out:
        if isinstance(net, tuple):
            tie = f'eco_tie_{len(ties)}'
            master = 'sg13g2_tiehi' if net[1] == '1' else 'sg13g2_tielo'
            out_pin = 'L_HI' if net[1] == '1' else 'L_LO'
            tie_net = tie + '_net'
            ties.append((tie, master, out_pin, tie_net, position[name]))
            new_nets.add(tie_net)
            final_connections.append((name, pin, tie_net))
        else:
            final_connections.append((name, pin, net))
    for inst, pin, net in rewire_out:
        if isinstance(net, tuple):
            raise SystemExit(f'eco_plan: {inst}/{pin} becomes a constant, which is not planned')

    # SPARES
    spares = plan_spares(args.spares, places, args.spares_patch, library)

    # PATCH
    with open(args.patch, 'w') as out:
        out.write('# Generated by flow/eco_plan.py from the base and new synthesized netlists.\n')
        for net in sorted(new_nets):
            out.write(f'eco_net {{{net}}}\n')
        for name, (master, _) in sorted(new_cells.items()):
            x, y = position[name]
            out.write(f'eco_inst {{{name}}} {master} {x:.3f} {y:.3f}\n')
        for buffer, master, (x, y), parent_net, net, group in clock_buffers:
            out.write(f'eco_inst {{{buffer}}} {master} {x:.3f} {y:.3f}\n')
            out.write(f'eco_connect {{{buffer}}} A {{{parent_net}}}\n')
            out.write(f'eco_connect {{{buffer}}} X {{{net}}}\n')
        for tie, master, out_pin, tie_net, (x, y) in ties:
            out.write(f'eco_inst {{{tie}}} {master} {x:.3f} {y:.3f}\n')
            out.write(f'eco_connect {{{tie}}} {out_pin} {{{tie_net}}}\n')
        for name, pin, net in final_connections:
            out.write(f'eco_connect {{{name}}} {pin} {{{net}}}\n')
        for inst, pin, net in rewire_out:
            out.write(f'eco_rewire {{{inst}}} {pin} {{{net}}}\n')

    added = sorted(list(new_cells) + [t[0] for t in ties] + [b[0] for b in clock_buffers])
    with open(args.added, 'w') as out:
        for name in added:
            out.write(f'{name}\n')

    # REPORT
    area = sum(library[m]['area'] for m, _ in new_cells.values()) + sum(library[t[1]]['area'] for t in ties) \
        + sum(library[b[1]]['area'] for b in clock_buffers)
    by_master = defaultdict(int)
    for master, _ in new_cells.values():
        by_master[master] += 1
    for tie in ties:
        by_master[tie[1]] += 1
    for buffer in clock_buffers:
        by_master[buffer[1]] += 1
    with open(args.report, 'w') as out:
        out.write(f'register, macro and port pins compared {compared}\n')
        out.write(f'changed endpoints {len(changed)}, {by_patterns} of them found by the patterns\n')
        for inst, pin in changed:
            out.write(f'  changed {inst}/{pin}\n')
        out.write(f'new registers {len(added_cut)}\n')
        for name in added_cut:
            out.write(f'  new {name} clock {clock_leaf[name]}\n')
        out.write(f'cells added {len(added)} ({area:.1f} um2)\n')
        for master in sorted(by_master):
            out.write(f'  {master} {by_master[master]}\n')
        out.write(f'base pins rewired {len(rewire_out)}\n')
        out.write(f'base nets read {cut_reads} at registers and ports, {reused} in unchanged logic\n')
        for buffer, master, (x, y), parent_net, net, group in clock_buffers:
            out.write(f'  clock buffer {buffer} {master} on {parent_net} for {len(group)} registers\n')
        for name, follower, source_net in scan_links:
            out.write(f'  scan {name} before {follower}\n')
        spare_area = sum(library[master]['area'] for _, master, _, _ in spares)
        out.write(f'spare cells {len(spares)} ({spare_area:.1f} um2), ties included\n')
        for cluster in sorted({c for c, _, _, _ in spares}):
            members = [s for s in spares if s[0] == cluster]
            out.write(f'  spares {cluster} {len(members)} cells near ({members[0][2]:.1f}, {members[0][3]:.1f}) um\n')
    print(open(args.report).read().split('\n')[0:2], file=sys.stderr)


def plan_spares(path, places, out_path, library):
    """Clusters of spare cells near the units that the plan names."""
    clusters = []
    cells = []
    tie_fanout = 6
    for line in open(path):
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'cluster':
            clusters.append((words[1], words[2:]))
        elif words[0] == 'cells':
            cells.extend(words[1:])
        elif words[0] == 'tie_fanout':
            tie_fanout = int(words[1])
        else:
            raise SystemExit(f'eco_plan: cannot read {line.strip()} in {path}')
    if not clusters or not cells:
        raise SystemExit(f'eco_plan: {path} names no cluster or no cells')
    for master in cells:
        if master not in library:
            raise SystemExit(f'eco_plan: no Liberty cell {master} for the spares')
    summary = []
    with open(out_path, 'w') as out:
        out.write('# Generated by flow/eco_plan.py from the spare cell plan.\n')
        for cluster, units in clusters:
            members = [place for name, place in places.items()
                       if any(name.startswith(unit) for unit in units)]
            if not members:
                raise SystemExit(f'eco_plan: spare cluster {cluster} finds no cell of {units}')
            xs = sorted(p[0] for p in members)
            ys = sorted(p[1] for p in members)
            x, y = xs[len(xs) // 2], ys[len(ys) // 2]
            pins = []
            for index, master in enumerate(cells):
                name = f'spare_{cluster}_{index}'
                out.write(f'eco_inst {{{name}}} {master} {x:.3f} {y:.3f}\n')
                for pin, direction in sorted(library[master]['pins'].items()):
                    if direction != 'output':
                        pins.append((name, pin))
                summary.append((cluster, master, x, y))
            for tie_index in range(0, len(pins), tie_fanout):
                tie = f'spare_{cluster}_tie{tie_index // tie_fanout}'
                net = f'{tie}_lo'
                out.write(f'eco_inst {{{tie}}} sg13g2_tielo {x:.3f} {y:.3f}\n')
                out.write(f'eco_net {{{net}}}\n')
                out.write(f'eco_connect {{{tie}}} L_LO {{{net}}}\n')
                for name, pin in pins[tie_index:tie_index + tie_fanout]:
                    out.write(f'eco_connect {{{name}}} {pin} {{{net}}}\n')
                summary.append((cluster, 'sg13g2_tielo', x, y))
    return summary


if __name__ == '__main__':
    main()
