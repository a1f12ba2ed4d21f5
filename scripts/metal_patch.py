#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_patch.py
# Functional patch on spare cells for a metal-only change
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import math
import os
import random
import re
import sys

import networkx

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
LIBRARY_DATES = {'INVBUF': '220122', 'SIMPLE': '211120', 'AO': '211120', 'OA': '211120', 'SEQ': '220123'}
MACROS = ('fakeram_256x128', 'fakeregfile_128x64')

# Pins that only scan uses, held at 0 in functional mode
SCAN_PINS = {'SE', 'SI'}


def fail(text):
    print(f'METAL PATCH FAIL: {text}')
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([^\s")]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)"?'
    r'|\b(?:function|state_function)\s*:\s*"([^"]*)"'
    r'|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\bnext_state\s*:\s*"([^"]*)"'
    r'|\b(clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None        # (kind, variable, complement, next_state)
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == 'input']

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == 'output']

    @property
    def kind(self):
        if self.clock_gate:
            return 'gate'
        if self.state:
            return 'register' if self.state[0] == 'ff' else 'latch'
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return 'logic'
        return 'box'


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as listing:
            text = listing.read()
        cell = pin = None
        for match in TOKEN.finditer(text):
            name, pin_name, direction, function, kind, variable, complement, next_state, gate = match.groups()
            if name:
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                cell.directions[pin] = direction
            elif function is not None and pin:
                cell.functions[pin] = function
            elif kind:
                cell.state = [kind, variable, complement, None]
                pin = None
            elif next_state is not None and cell.state:
                cell.state[3] = next_state
            elif gate:
                cell.clock_gate = True
    return cells


def kit_libraries(corner='SS'):
    paths = []
    for flavour in ('RVT', 'LVT', 'SLVT'):
        for group, date in LIBRARY_DATES.items():
            suffix = 'lib' if group == 'SEQ' else 'lib.gz'
            paths.append(os.path.join(PLATFORM, 'lib', 'NLDM',
                                      f'asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.{suffix}'))
    paths += [os.path.join(PLATFORM, 'lib', 'NLDM', f'{macro}.lib') for macro in MACROS]
    return paths


# ----------------------------------------------------------------------------
# Boolean functions of the kit, evaluated on bit-parallel integers
# ----------------------------------------------------------------------------

EXPRESSION = re.compile(r'\s*(?:(\w+)|(.))')


def compile_function(text):
    """Python source of a Liberty function over the names in env, with mask M."""
    tokens = [name or symbol for name, symbol in EXPRESSION.findall(text) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            value = alternative()
            if take() != ')':
                raise ValueError(text)
        elif token == '!':
            value = f'(M ^ {primary()})'
        elif token in ('0', '1'):
            value = 'M' if token == '1' else '0'
        elif token is not None and re.match(r'\w+$', token):
            value = f'e[{token!r}]'
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = f'(M ^ {value})'
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', ')', '^'):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = f'({value} ^ {product()})'
        return value

    def alternative():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {exclusive()})'
        return value

    source = alternative()
    if position != len(tokens):
        raise ValueError(text)
    return source


class Functions:
    def __init__(self):
        self.cache = {}

    def get(self, text):
        if text not in self.cache:
            self.cache[text] = eval(f'lambda e, M: {compile_function(text)}')
        return self.cache[text]


FUNCTIONS = Functions()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\.\[\]]+)\s*;', re.M)


def matches(pattern, name):
    """Name match in which * is the only wildcard."""
    return re.fullmatch('.*'.join(map(re.escape, pattern.split('*'))), name) is not None


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


class Netlist:
    def __init__(self, path, cells):
        with open(path) as listing:
            text = listing.read()
        self.path = path
        self.cells = cells
        self.ports = {}
        for way, high, low, name in PORT.findall(text):
            name = net_name(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f'{name}[{bit}]'] = way
            else:
                self.ports[name] = way
        self.instances = {}
        for master, name, body in STATEMENT.findall(text):
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith('{'):
                    bits = [net_name(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                else:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (master, pins)
        unknown = sorted({master for master, _ in self.instances.values() if master not in cells})
        if unknown:
            fail(f'{path}: no Liberty view of {", ".join(unknown[:5])}')
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = cells[master].directions
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin.split('[')[0]) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, way in self.ports.items():
            if way == 'input':
                self.driver[port] = ('', port)
            else:
                self.loads.setdefault(port, []).append(('', port))

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    def logic_order(self):
        """Logic cells in an order in which every input is driven before."""
        graph = networkx.DiGraph()
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell.kind != 'logic':
                continue
            graph.add_node(name)
            for pin in cell.inputs:
                source = self.driver.get(pins.get(pin))
                if source and source[0] and self.kind(source[0]) == 'logic':
                    graph.add_edge(source[0], name)
        try:
            return list(networkx.topological_sort(graph))
        except networkx.NetworkXUnfeasible:
            fail(f'{self.path}: the logic has a loop')

    def registers(self, pattern):
        return sorted(name for name, (master, _) in self.instances.items()
                      if self.cells[master].kind == 'register' and matches(pattern, name))


# ----------------------------------------------------------------------------
# Bit-parallel simulation of one clock step
# ----------------------------------------------------------------------------

def register_value(cell, state, mask):
    """Values of a register's two state variables for the stored D value."""
    kind, variable, complement, next_state = cell.state
    env = {pin: 0 for pin in cell.inputs}
    env['D'] = state
    value = FUNCTIONS.get(next_state)(env, mask)
    return {variable: value, complement: mask ^ value}


class Simulator:
    """Combinational values of a netlist from random registers and inputs."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.order = netlist.logic_order()

    def run(self, seeds, width, forced=None, constants=None, pins=None):
        """Forced nets hold their value at every load, forced pins at one logic input only."""
        netlist = self.netlist
        mask = (1 << width) - 1
        forced = forced or {}
        constants = constants or {}
        held = {}
        for (name, pin), value in (pins or {}).items():
            held.setdefault(name, {})[pin] = value
        values = {}

        def seed(key):
            if key not in seeds:
                seeds[key] = random.getrandbits(width)
            return seeds[key]

        for port, way in netlist.ports.items():
            if way == 'input':
                values[port] = mask if constants.get(port) else (0 if port in constants else seed(('port', port)))
        for name, (master, pins) in netlist.instances.items():
            cell = self.netlist.cells[master]
            kind = cell.kind
            if kind == 'register':
                env = register_value(cell, seed(('register', name)), mask)
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = FUNCTIONS.get(cell.functions[pin])(env, mask)
            elif kind in ('box', 'latch', 'gate'):
                for pin, net in pins.items():
                    if cell.directions.get(pin.split('[')[0]) == 'output':
                        values[net] = seed(('output', name, pin))
        for net, value in forced.items():
            values[net] = value
        for name in self.order:
            master, pins = netlist.instances[name]
            cell = self.netlist.cells[master]
            env = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
            env.update(held.get(name, {}))
            for pin in cell.outputs:
                net = pins.get(pin)
                if net and net not in forced:
                    values[net] = FUNCTIONS.get(cell.functions[pin])(env, mask)
        return values


def clock_enables(netlist, register):
    """Enable nets of the clock gates between a register and its clock root."""
    master, pins = netlist.instances[register]
    net = pins.get('CLK')
    enables = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if not source or not source[0]:
            break
        name, _ = source
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell.clock_gate:
            enables.append(pins)
            net = pins.get('CLK')
        elif cell.kind == 'logic' and len(cell.inputs) == 1:
            net = pins[cell.inputs[0]]
        else:
            break
    return enables


def next_states(netlist, values, seeds, registers, mask):
    """Stored value of each register after the clock edge."""
    states = {}
    for name in registers:
        master, pins = netlist.instances[name]
        data = values.get(pins.get('D'), 0)
        enable = mask
        for gate_pins in clock_enables(netlist, name):
            enable &= values.get(gate_pins['ENA'], 0) | values.get(gate_pins.get('SE'), 0)
        old = seeds[('register', name)]
        states[name] = (data & enable) | (old & ~enable & mask)
    return states


# ----------------------------------------------------------------------------
# Cut point of the change
# ----------------------------------------------------------------------------

def source_nets(netlist, pattern):
    """Output nets of the registers that hold the changed term's operand."""
    registers = netlist.registers(pattern)
    if not registers:
        fail(f'no register matches {pattern}')
    sources = []
    for name in registers:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        outputs = [pin for pin in cell.outputs if pins.get(pin)]
        if len(outputs) != 1:
            fail(f'{name} has {len(outputs)} connected outputs')
        env = register_value(cell, 1, 1)
        inverted = FUNCTIONS.get(cell.functions[outputs[0]])(env, 1) == 0
        sources.append({'register': name, 'net': pins[outputs[0]], 'inverted': inverted})
    return sources


def support(netlist, order, sources):
    """Bit mask of the sources that reach each net through logic."""
    reach = {source['net']: 1 << index for index, source in enumerate(sources)}
    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        mask = 0
        for pin in cell.inputs:
            mask |= reach.get(pins.get(pin), 0)
        if mask:
            for pin in cell.outputs:
                if pins.get(pin):
                    reach[pins[pin]] = reach.get(pins[pin], 0) | mask
    return reach


def endpoints(netlist, reach):
    """Pins outside the logic that the sources reach: data, enables, macros, ports."""
    found = []
    for net in reach:
        for name, pin in netlist.loads.get(net, []):
            if not name:
                found.append((name, pin, net))
                continue
            cell = netlist.cells[netlist.instances[name][0]]
            if cell.kind == 'logic' or pin in SCAN_PINS or pin == 'CLK':
                continue
            found.append((name, pin, net))
    return found


def minimum_cut(netlist, reach, sources, targets):
    """Nets of the smallest cut between the sources and the targets, nearest the sources."""
    graph = networkx.DiGraph()
    live = {net for net, mask in reach.items() if mask}
    for net in live:
        graph.add_edge(('in', net), ('out', net), capacity=1)
        for name, pin in netlist.loads.get(net, []):
            if not name:
                continue
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell.kind != 'logic':
                continue
            for output in cell.outputs:
                if pins.get(output) in live:
                    graph.add_edge(('out', net), ('in', pins[output]))
    for net in sources:
        graph.add_edge('source', ('in', net))
    for _, _, net in targets:
        graph.add_edge(('out', net), 'target')
    size, (near, _) = networkx.minimum_cut(graph, 'source', 'target')
    cut = sorted(net for kind, net in (node for node in near if node != 'source')
                 if kind == 'in' and ('out', net) not in near)
    if len(cut) != size:
        fail(f'the cut has {len(cut)} nets for a flow of {size}')
    return cut


# ----------------------------------------------------------------------------
# Polarity of each cut, against the new netlist
# ----------------------------------------------------------------------------

def gated_registers(netlist):
    """Registers behind each clock gate, by the gate's instance name."""
    behind = {}
    for name, (master, _) in netlist.instances.items():
        if netlist.cells[master].kind != 'register':
            continue
        for gate_pins in clock_enables(netlist, name):
            behind.setdefault(gate_pins['ENA'], []).append(name)
    return behind


def observed_points(netlist, targets):
    """Registers, macro pins and ports whose next value the targets decide."""
    behind = gated_registers(netlist)
    registers, pins, ports = set(), set(), set()
    for name, pin, net in targets:
        if not name:
            ports.add(pin)
            continue
        kind = netlist.kind(name)
        if kind == 'register':
            registers.add(name)
        elif kind == 'gate':
            registers.update(behind.get(net, []))
        else:
            pins.add((name, pin))
    return sorted(registers), sorted(pins), sorted(ports)


def observe(netlist, values, seeds, points, mask):
    registers, pins, ports = points
    seen = next_states(netlist, values, seeds, registers, mask)
    for name, pin in pins:
        seen[(name, pin)] = values.get(netlist.instances[name][1].get(pin), 0)
    for port in ports:
        seen[port] = values.get(port, 0)
    return seen


def differences(before, after, mask):
    count = 0
    points = []
    for key, value in before.items():
        other = after.get(key)
        if other is None:
            fail(f'{key} of the base netlist has no match in the new one')
        if (value ^ other) & mask:
            count += bin((value ^ other) & mask).count('1')
            points.append(key)
    return count, points


def find_polarity(base, new, sources, cut, points, scan_enable, width, rounds):
    """Value of each cut net under a zero operand that makes the base match the new netlist."""
    mask = (1 << width) - 1
    base_run = Simulator(base)
    new_run = Simulator(new)
    constants = {scan_enable: 0}
    registers = [source['register'] for source in sources]
    results = []
    for zero in (False, True):
        for _ in range(rounds):
            seeds = {}
            lanes = [random.getrandbits(width) for _ in registers]
            if zero:
                lanes = [0 for _ in registers]
            else:
                empty = mask
                for lane in lanes:
                    empty &= ~lane
                lanes[0] |= empty
            for name, lane in zip(registers, lanes):
                seeds[('register', name)] = lane
            new_values = new_run.run(seeds, width, constants=constants)
            wanted = observe(new, new_values, seeds, points, mask)
            if not zero:
                values = base_run.run(seeds, width, constants=constants)
                count, keys = differences(observe(base, values, seeds, points, mask), wanted, mask)
                results.append(('nonzero', None, count, keys))
                continue
            for choice in range(1 << len(cut)):
                forced = {net: mask if choice >> index & 1 else 0 for index, net in enumerate(cut)}
                values = base_run.run(seeds, width, forced=forced, constants=constants)
                count, keys = differences(observe(base, values, seeds, points, mask), wanted, mask)
                results.append(('zero', choice, count, keys))
    return results


# ----------------------------------------------------------------------------
# Moving a cut off a tight path
# ----------------------------------------------------------------------------

def forcing_cubes(netlist, name, output, value):
    """Smallest sets of input net values that force a cell's output to a value."""
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    nets = sorted({pins[pin] for pin in cell.inputs if pins.get(pin)})
    function = FUNCTIONS.get(cell.functions[output])
    cubes = []
    for size in range(1, len(nets) + 1):
        for chosen in itertools.combinations(nets, size):
            if any(set(cube) <= set(chosen) for cube, _ in cubes):
                continue
            for values in range(1 << size):
                assignment = {net: values >> index & 1 for index, net in enumerate(chosen)}
                free = [net for net in nets if net not in assignment]
                forced = True
                for row in range(1 << len(free)):
                    env_nets = dict(assignment)
                    env_nets.update({net: row >> index & 1 for index, net in enumerate(free)})
                    env = {pin: env_nets[pins[pin]] for pin in cell.inputs if pins.get(pin)}
                    if function(env, 1) & 1 != value:
                        forced = False
                        break
                if forced:
                    cubes.append((chosen, assignment))
    return cubes


def site_slack(slack, site):
    """Setup slack of a gated net, or of the paths through one load pin."""
    return slack.get(site, -math.inf)


def placements(netlist, slack, need, settled, net, value, depth, keep=8):
    """Sets of gate sites, each with slack to spare, that hold a net at a value.

    A site is a net, gated at every load, or one input pin of a logic cell
    (instance, pin), gated for that cell alone, so the paths through the
    cell's other pins keep their timing. Sites are sought in the net's
    fan-in and on the other inputs of its loads. A site upstream can change
    logic beside the net, so each set is simulated before use. The fewest
    gates come first, then the largest least slack."""

    def through(net, value, depth):
        if net in settled:
            return [{}] if settled[net] == value else []
        source = netlist.driver.get(net)
        if depth <= 0 or not source or not source[0]:
            return []
        name, output = source
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell.kind != 'logic' or len(cell.outputs) != 1:
            return []
        found = []
        for chosen, assignment in forcing_cubes(netlist, name, output, value):
            options = []
            for input_net, input_value in assignment.items():
                sites = [(name, pin) for pin in cell.inputs if pins.get(pin) == input_net]
                choices = []
                if all(site_slack(slack, site) >= need for site in sites):
                    choices.append({site: input_value for site in sites})
                choices += through(input_net, input_value, depth - 1)
                options.append(choices)
            if not all(options):
                continue
            found += [merge_parts(combination) for combination in itertools.product(*options)]
        return rank([place for place in found if place is not None])[:keep]

    def rank(found):
        unique = {}
        for place in found:
            unique.setdefault(tuple(sorted(place.items(), key=str)), place)
        return sorted((place for place in unique.values() if place),
                      key=lambda place: (len(gate_groups(netlist, place)),
                                         -min(site_slack(slack, site) for site in place)))

    def pin_choices(name, pin, pin_value):
        choices = []
        if site_slack(slack, (name, pin)) >= need:
            choices.append({(name, pin): pin_value})
        choices += through(netlist.instances[name][1][pin], pin_value, depth - 1)
        return choices

    def beyond(net, value):
        """Sets on the loads' other inputs that make each load see the net at its value."""
        loads = {}
        for name, pin in netlist.loads.get(net, []):
            if not name or netlist.kind(name) != 'logic':
                return []
            loads.setdefault(name, []).append(pin)
        per_load = []
        for name in sorted(loads):
            options = []
            for cube in side_cubes(netlist, name, net, value):
                parts = [pin_choices(name, pin, pin_value) for pin, pin_value in sorted(cube.items())]
                if not all(parts):
                    continue
                options += [merge_parts(combination) for combination in itertools.product(*parts)]
            options = rank([option for option in options if option is not None])[:keep]
            if not options:
                return []
            per_load.append(options)
        found = [merge_parts(combination) for combination in itertools.product(*per_load)]
        return [place for place in found if place is not None]

    found = []
    if net in settled:
        return [{}] if settled[net] == value else []
    if site_slack(slack, net) >= need:
        found.append({net: value})
    found += through(net, value, depth)
    found += beyond(net, value)
    return rank(found)[:keep]


def merge_parts(parts):
    merged = {}
    for part in parts:
        if any(merged.get(key, bit) != bit for key, bit in part.items()):
            return None
        merged.update(part)
    return merged


def side_cubes(netlist, name, net, value):
    """Smallest sets of values on a cell's other inputs under which its output
    is what it is with the net at the given value, whatever the net does."""
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    if len(cell.outputs) != 1:
        return []
    function = FUNCTIONS.get(cell.functions[cell.outputs[0]])
    inputs = [pin for pin in cell.inputs if pins.get(pin)]
    held = [pin for pin in inputs if pins[pin] == net]
    others = [pin for pin in inputs if pins[pin] != net]

    def output(env):
        return function(env, 1) & 1

    cubes = []
    for size in range(1, len(others) + 1):
        for chosen in itertools.combinations(others, size):
            if any(set(cube) <= set(chosen) for cube in cubes):
                continue
            for values in range(1 << size):
                assignment = {pin: values >> index & 1 for index, pin in enumerate(chosen)}
                same = True
                for row in range(1 << len(others)):
                    before = {pin: row >> index & 1 for index, pin in enumerate(others)}
                    after = {**before, **assignment}
                    wanted = output({**before, **{pin: value for pin in held}})
                    if any(output({**after, **{pin: bit for pin in held}}) != wanted for bit in (0, 1)):
                        same = False
                        break
                if same:
                    cubes.append(assignment)
    return cubes


def site_name(site):
    return '/'.join(site) if isinstance(site, tuple) else site


def site_net(netlist, site):
    if isinstance(site, tuple):
        name, pin = site
        return netlist.instances[name][1][pin]
    return site


def gate_groups(netlist, gated):
    """Gates of a set of sites: one per net and value, driving the sites' pins."""
    groups = {}
    for site, value in gated.items():
        groups.setdefault((site_net(netlist, site), value), []).append(site)
    return groups


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def read_slack(path, netlist):
    """Setup and hold slack of each net at its driver and of each input pin, from a pin listing."""
    setup, hold = {}, {}
    with open(path) as listing:
        for line in listing:
            fields = line.rstrip('\n').split('\t')
            name, _, pin_name = fields[0].rpartition('/')
            if name not in netlist.instances:
                continue
            master, pins = netlist.instances[name]
            way = netlist.cells[master].directions.get(pin_name.split('[')[0])
            if pin_name not in pins:
                continue
            key = pins[pin_name] if way == 'output' else (name, pin_name)
            for table, value in zip((setup, hold), fields[1:]):
                try:
                    table[key] = float(value)
                except ValueError:
                    continue
    return setup, hold


def split_sites(gated, mask):
    nets = {site: (mask if value else 0) for site, value in gated.items() if not isinstance(site, tuple)}
    pins = {site: (mask if value else 0) for site, value in gated.items() if isinstance(site, tuple)}
    return nets, pins


def verify(base, new, sources, gated, points, scan_enable, width, rounds):
    """Mismatches of the base with its gate sites held under a zero operand, against the new netlist."""
    mask = (1 << width) - 1
    base_run = Simulator(base)
    new_run = Simulator(new)
    registers = [source['register'] for source in sources]
    total = 0
    keys = set()
    for zero in (False, True):
        for _ in range(rounds):
            seeds = {}
            for name in registers:
                seeds[('register', name)] = 0 if zero else random.getrandbits(width)
            if not zero:
                empty = mask
                for name in registers:
                    empty &= ~seeds[('register', name)]
                seeds[('register', registers[0])] |= empty
            forced, pins = split_sites(gated, mask) if zero else ({}, {})
            wanted = observe(new, new_run.run(seeds, width, constants={scan_enable: 0}), seeds, points, mask)
            seen = observe(base, base_run.run(seeds, width, forced=forced, constants={scan_enable: 0}, pins=pins),
                           seeds, points, mask)
            count, found = differences(seen, wanted, mask)
            total += count
            keys.update(found)
    return total, sorted(keys)


def derive(arguments):
    random.seed(arguments.seed)
    cells = read_liberty(kit_libraries())
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    order = base.logic_order()
    sources = source_nets(base, arguments.source)
    reach = support(base, order, sources)
    full = (1 << len(sources)) - 1
    found = endpoints(base, reach)
    targets = [endpoint for endpoint in found if reach[endpoint[2]] == full]
    if not targets:
        fail('no endpoint depends on every source bit')
    cut = minimum_cut(base, reach, [source['net'] for source in sources], targets)
    if len(cut) > arguments.max_cut:
        fail(f'the cut has {len(cut)} nets, more than {arguments.max_cut}')
    points = observed_points(base, found)

    # Value of each cut net under a zero operand
    results = find_polarity(base, new, sources, cut, points, arguments.scan_enable, arguments.width, arguments.rounds)
    nonzero = sum(count for kind, _, count, _ in results if kind == 'nonzero')
    if nonzero:
        fail(f'the netlists differ by {nonzero} values with a nonzero operand, outside the change')
    scores = {}
    for kind, choice, count, _ in results:
        if kind == 'zero':
            scores[choice] = scores.get(choice, 0) + count
    matching = [choice for choice, count in scores.items() if count == 0]
    if len(matching) != 1:
        fail(f'{len(matching)} choices of cut values match the new netlist, where exactly one must')
    inactive = {net: matching[0] >> index & 1 for index, net in enumerate(cut)}

    # Gates go where the slack allows. A tight cut net takes the first set in
    # its fan-in that forces it and leaves the simulation without mismatch.
    slack, hold = read_slack(arguments.slack, base) if arguments.slack else ({}, {})
    chosen = {net: {net: inactive[net]} for net in cut}
    moves = []
    tried = []

    def merged(choice):
        gated = {}
        for place in choice.values():
            for gated_net, value in place.items():
                if gated.get(gated_net, value) != value:
                    return None
                gated[gated_net] = value
        return gated

    for net in cut:
        if not slack or slack.get(net, math.inf) >= arguments.need:
            continue
        settled = {source['net']: int(source['inverted']) for source in sources}
        for place in placements(base, slack, arguments.need, settled, net, inactive[net], arguments.depth):
            trial = dict(chosen)
            trial[net] = place
            gated = merged(trial)
            if gated is None:
                continue
            count, _ = verify(base, new, sources, gated, points, arguments.scan_enable, arguments.width,
                              arguments.rounds)
            tried.append((net, place, count))
            if count == 0:
                chosen = trial
                moves.append((net, place))
                break
    gated = merged(chosen)
    mismatches, keys = verify(base, new, sources, gated, points, arguments.scan_enable, arguments.width,
                              arguments.rounds)
    if mismatches:
        fail(f'the patch leaves {mismatches} mismatches against the new netlist, at {", ".join(map(str, keys[:5]))}')
    wrong = sorted(count for choice, count in scores.items() if choice != matching[0])

    # Every gate must be seen by the simulation: its other value alone fails.
    groups = gate_groups(base, gated)
    flipped = []
    for (net, value), sites in sorted(groups.items()):
        trial = dict(gated)
        trial.update({site: 1 - value for site in sites})
        count, _ = verify(base, new, sources, trial, points, arguments.scan_enable, arguments.width,
                          arguments.rounds)
        if count == 0:
            fail(f'the gate on {net} takes either value without a mismatch, so the simulation does not see it')
        flipped.append(count)

    gates = []
    for (net, value), sites in sorted(groups.items()):
        if net in sites:
            loads = [list(load) for load in base.loads[net]]
        else:
            loads = [list(site) for site in sorted(sites)]
        gates.append({'net': net, 'inactive': value, 'sites': [site_name(site) for site in sites],
                      'slack_ps': min(site_slack(slack, site) for site in sites) if slack else None,
                      'hold_ps': min(hold.get(site, math.inf) for site in sites) if hold else None,
                      'driver': list(base.driver[net]), 'loads': loads})
    patch = {
        'sources': sources,
        'cut': [{'net': net, 'inactive': inactive[net], 'slack_ps': slack.get(net)} for net in cut],
        'gates': gates,
        'endpoints': len(targets),
        'observed': [len(group) for group in points],
    }
    with open(arguments.out, 'w') as listing:
        json.dump(patch, listing, indent=1)

    def named(place):
        return ', '.join(f'{site_name(site)} ({site_slack(slack, site):.1f} ps)' for site in sorted(place, key=str))

    print(f'Sources           {len(sources)} registers {arguments.source}, '
          f'{"inverted" if sources[0]["inverted"] else "true"} outputs')
    print(f'Cone              {sum(1 for mask in reach.values() if mask)} nets, {len(targets)} endpoints on every bit')
    print(f'Cut               {len(cut)} nets')
    for net in cut:
        driver = base.driver[net]
        print(f'  {net:<12} {base.instances[driver[0]][0]:<24} slack {slack.get(net, math.nan):7.1f} ps  '
              f'inactive {inactive[net]}')
    for net, place, count in tried:
        print(f'  {net} tried at {named(place)}: {count} mismatching bits')
    for net, place in moves:
        print(f'  {net} moved to {named(place)}')
    print(f'Gates             {len(gates)}')
    for gate in gates:
        net = gate['net']
        function = f'{net} and not zero' if gate['inactive'] == 0 else f'{net} or zero'
        where = 'every load' if net in gate['sites'] else ', '.join(gate['sites'])
        print(f'  {function:<26} into {where:<40} setup {gate["slack_ps"]:7.1f} ps  hold {gate["hold_ps"]:7.1f} ps')
    print(f'Simulation        {2 * arguments.rounds * arguments.width} vectors, {len(points[0])} registers, '
          f'0 mismatches')
    print(f'Wrong polarities  {len(wrong)} other choices at the cut, {wrong[0]} to {wrong[-1]} mismatching bits; '
          f'each gate flipped alone, {min(flipped)} to {max(flipped)}')
    return 0


# ----------------------------------------------------------------------------
# Gates of the patch
# ----------------------------------------------------------------------------

def table(function, size):
    """Truth table of a named function of 2 or 3 inputs, as an integer."""
    rows = range(1 << size)
    ones = {'and': lambda row: row == (1 << size) - 1, 'nand': lambda row: row != (1 << size) - 1,
            'or': lambda row: row != 0, 'nor': lambda row: row == 0}[function]
    return sum(1 << row for row in rows if ones(row))


def logic(patch):
    """Added gates as (function, name, input nets, output net).

    The spare groups hold gates of two and three inputs, so the zero test is
    a NAND of each three register outputs, then an OR for nonzero and a NOR
    for zero."""
    literals = [source['net'] for source in patch['sources']]
    if not all(source['inverted'] for source in patch['sources']):
        fail('the zero test is written for inverted register outputs only')
    count = -(-len(literals) // 3)
    if count not in (2, 3):
        fail(f'the zero test is written for 4 to 9 bits, not {len(literals)}')
    gates = []
    chunks = [literals[index::count] for index in range(count)]
    ones = []
    for index, chunk in enumerate(chunks):
        ones.append(f'eco_bits_{index}')
        gates.append((f'nand{len(chunk)}', f'eco_nand_bits_{index}', chunk, ones[-1]))
    values = {gate['inactive'] for gate in patch['gates']}
    if 1 in values:
        gates.append((f'nor{count}', 'eco_nor_zero', ones, 'eco_zero'))
    if 0 in values:
        gates.append((f'or{count}', 'eco_or_nonzero', ones, 'eco_nonzero'))
    for index, gate in enumerate(patch['gates']):
        net = gate['net']
        if gate['inactive'] == 0:
            gates.append(('and2', f'eco_and_gate_{index}', [net, 'eco_nonzero'], f'eco_gated_{index}'))
        else:
            gates.append(('or2', f'eco_or_gate_{index}', [net, 'eco_zero'], f'eco_gated_{index}'))
    return gates


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

PLACE = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')


def read_places(path):
    """Lower left corner of each component of a DEF, in database units."""
    places = {}
    units = None
    inside = False
    with open(path) as listing:
        for line in listing:
            if units is None:
                match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
                if match:
                    units = int(match.group(1))
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = PLACE.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    places[name.replace('\\', '')] = (master, int(x), int(y))
    if not places or not units:
        fail(f'{path}: no placed components')
    return places, units


def read_sizes():
    sizes = {}
    for flavour in ('R', 'L', 'SL'):
        with open(os.path.join(PLATFORM, 'lef', f'asap7sc7p5t_28_{flavour}_1x_220121a.lef')) as listing:
            master = None
            for line in listing:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    master = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def cell_table(cell):
    """Truth table of a one-output cell over its inputs in Liberty order."""
    inputs = cell.inputs
    width = 1 << len(inputs)
    env = {pin: sum(1 << row for row in range(width) if row >> index & 1) for index, pin in enumerate(inputs)}
    return FUNCTIONS.get(cell.functions[cell.outputs[0]])(env, (1 << width) - 1)


def tie_nets(netlist):
    """Nets driven by tie cells."""
    ties = set()
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind == 'logic' and not cell.inputs and len(cell.outputs) == 1:
            net = pins.get(cell.outputs[0])
            if net:
                ties.add(net)
    return ties


def cell_centres(def_file):
    """Centre of each placed cell, in um, as a lookup that fails on an
    unplaced name."""
    places, units = read_places(def_file)
    sizes = read_sizes()

    def centre(name):
        if name not in places:
            fail(f'{name} is not placed in {def_file}')
        master, x, y = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2
    return centre


def free_spares(netlist):
    """Logic cells whose output is open and whose inputs all hang on tie cells."""
    ties = tie_nets(netlist)
    spares = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind != 'logic' or len(cell.outputs) != 1 or not cell.inputs or pins.get(cell.outputs[0]):
            continue
        if all(pins.get(pin) in ties for pin in cell.inputs):
            spares[name] = (len(cell.inputs), cell_table(cell))
    return spares


def map_spares(arguments):
    with open(arguments.patch) as listing:
        patch = json.load(listing)
    cells = read_liberty(kit_libraries())
    base = Netlist(arguments.base, cells)
    centre = cell_centres(arguments.def_file)

    free = free_spares(base)
    if not free:
        fail('the base holds no free spare cell')
    gates = logic(patch)
    by_output = {output: (function, name, inputs) for function, name, inputs, output in gates}
    sources = {source['net']: source['register'] for source in patch['sources']}

    # Gating gates go next to the gated net's driver, register tests next to
    # their registers, and the OR and NOR between the cells they join.
    used = {}
    order = [gate for gate in gates if gate[1].startswith(('eco_and_gate', 'eco_or_gate'))]
    order += [gate for gate in gates if gate[1].startswith('eco_nand_bits')]
    order += [gate for gate in gates if gate[1] in ('eco_nor_zero', 'eco_or_nonzero')]
    rows = []
    for function, name, inputs, output in order:
        if name.startswith(('eco_and_gate', 'eco_or_gate')):
            # A gate that drives one cell's pins goes next to that cell, as
            # the gated net is routed there already.
            loads = sorted({load for load, _ in patch['gates'][int(name.rpartition('_')[2])]['loads']})
            if len(loads) == 1 and loads[0]:
                points = [centre(loads[0])]
                anchor = f'load {loads[0]}'
            else:
                driver = base.driver.get(inputs[0], ('', ''))[0]
                points = [centre(driver)]
                anchor = f'driver {driver}'
        elif name.startswith('eco_nand_bits'):
            points = [centre(sources[net]) for net in inputs]
            anchor = 'its registers'
        else:
            points = [centre(used[key][0]) for key in used
                      if key in inputs or output in by_output_inputs(gates, key)]
            anchor = 'the cells it joins'
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        size = int(re.sub(r'\D', '', function))
        wanted = table(re.sub(r'\d', '', function), size)
        best = None
        for spare, (inputs_count, spare_table) in free.items():
            if inputs_count != size or spare_table != wanted or spare in {item[0] for item in used.values()}:
                continue
            spare_x, spare_y = centre(spare)
            distance = abs(spare_x - x) + abs(spare_y - y)
            if best is None or distance < best[1]:
                best = (spare, distance)
        if best is None or best[1] > arguments.reach:
            found = f'the nearest is {best[1]:.1f} um away' if best else 'there is none'
            fail(f'no free {function} spare within {arguments.reach:g} um of {anchor} at ({x:.1f}, {y:.1f}) '
                 f'for {name}: {found}')
        used[output] = (best[0], function, name, inputs, best[1], anchor)
        rows.append(output)

    plan_cells = []
    for output in rows:
        spare, function, name, inputs, distance, anchor = used[output]
        master, pins = base.instances[spare]
        cell = cells[master]
        connections = dict(zip(cell.inputs, inputs))
        connections[cell.outputs[0]] = output
        plan_cells.append({'spare': spare, 'master': master, 'function': function, 'role': name,
                           'pins': connections, 'place': centre(spare), 'distance': distance, 'anchor': anchor})
    moves = []
    for index, gate in enumerate(patch['gates']):
        for load, pin in gate['loads']:
            if not load:
                fail(f'gated net {gate["net"]} drives port {pin}')
            moves.append({'instance': load, 'pin': pin, 'net': f'eco_gated_{index}', 'old': gate['net']})
    plan = {'cells': plan_cells, 'moves': moves, 'gates': patch['gates'], 'sources': patch['sources']}
    with open(arguments.out, 'w') as listing:
        json.dump(plan, listing, indent=1)

    def braced(text):
        return '{' + text + '}'

    with open(arguments.tcl, 'w') as listing:
        listing.write('set eco_cells {\n')
        for item in plan_cells:
            pins = ' '.join(f'{pin} {braced(net)}' for pin, net in item['pins'].items())
            listing.write(f'    {{{braced(item["spare"])} {{{pins}}} {item["role"]}}}\n')
        listing.write('}\nset eco_moves {\n')
        for move in moves:
            listing.write(f'    {{{braced(move["instance"])} {move["pin"]} {braced(move["net"])}}}\n')
        listing.write('}\nset eco_gates {\n')
        for index, gate in enumerate(patch['gates']):
            sites = ' '.join(gate['sites'])
            listing.write(f'    {{{braced(gate["net"])} {braced(sites)} eco_gated_{index} '
                          f'{gate["slack_ps"]} {gate["hold_ps"]}}}\n')
        listing.write('}\n')

    print(f'{"Spare":<22} {"Function":<8} {"Role":<18} {"x (um)":>8} {"y (um)":>8} {"From (um)":>9}  Anchor')
    for item in plan_cells:
        x, y = item['place']
        print(f'{item["spare"]:<22} {item["function"]:<8} {item["role"]:<18} {x:8.2f} {y:8.2f} '
              f'{item["distance"]:9.2f}  {item["anchor"]}')
    print(f'{len(plan_cells)} spares of {len(free)} free, {len(moves)} load pins moved')
    return 0


def by_output_inputs(gates, net):
    """Inputs of the added gate that drives a net."""
    for _, _, inputs, output in gates:
        if output == net:
            return inputs
    return []


# ----------------------------------------------------------------------------
# Check of the patched netlist
# ----------------------------------------------------------------------------

def check(arguments):
    """The patched layout's netlist against the new netlist, by simulation."""
    random.seed(arguments.seed)
    cells = read_liberty(kit_libraries())
    patched = Netlist(arguments.patched, cells)
    new = Netlist(arguments.new, cells)
    sources = source_nets(patched, arguments.source)
    reach = support(patched, patched.logic_order(), sources)
    points = observed_points(patched, endpoints(patched, reach))
    mismatches, keys = verify(patched, new, sources, {}, points, arguments.scan_enable, arguments.width,
                              arguments.rounds)
    vectors = 2 * arguments.rounds * arguments.width
    if mismatches:
        fail(f'{arguments.patched}: {mismatches} mismatching bits against {arguments.new} in {vectors} vectors, '
             f'at {", ".join(map(str, keys[:5]))}')
    print(f'METAL PATCH PASS: {arguments.patched} matches {arguments.new} at {len(points[0])} registers '
          f'in {vectors} vectors')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('derive', help='cut, values and gated nets of the change')
    command.add_argument('--base', required=True, help='netlist of the routed block')
    command.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    command.add_argument('--source', required=True, help='registers of the operand that the change tests')
    command.add_argument('--slack', help='setup slack of each driver pin in the base')
    command.add_argument('--need', type=float, default=60.0, help='setup slack that a gate site must have, in ps')
    command.add_argument('--depth', type=int, default=5)
    command.add_argument('--max-cut', type=int, default=8)
    command.add_argument('--scan-enable', default='scan_en')
    command.add_argument('--width', type=int, default=1024)
    command.add_argument('--rounds', type=int, default=2)
    command.add_argument('--seed', type=int, default=1)
    command.add_argument('--out', required=True)
    command = commands.add_parser('map', help='free spare cell of each added gate')
    command.add_argument('--base', required=True, help='netlist of the routed block')
    command.add_argument('--def', dest='def_file', required=True, help='DEF of the routed block')
    command.add_argument('--patch', required=True)
    command.add_argument('--reach', type=float, default=60.0, help='farthest spare, in um')
    command.add_argument('--out', required=True, help='plan in JSON')
    command.add_argument('--tcl', required=True, help='plan for the layout stage')
    command = commands.add_parser('check', help='patched netlist against the new one')
    command.add_argument('--patched', required=True)
    command.add_argument('--new', required=True)
    command.add_argument('--source', required=True)
    command.add_argument('--scan-enable', default='scan_en')
    command.add_argument('--width', type=int, default=1024)
    command.add_argument('--rounds', type=int, default=2)
    command.add_argument('--seed', type=int, default=2)
    arguments = parser.parse_args()
    commands = {'derive': derive, 'map': map_spares, 'check': check}
    return commands[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
