#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_cone.py
# New registers and their cones mapped onto spare cells
# ----------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys

sys.dont_write_bytecode = True

from metal_patch import (FUNCTIONS, Netlist, Simulator, cell_centres, cell_table, clock_enables, fail, kit_libraries,
                         matches, next_states, read_liberty, register_value, tie_nets)

SPARE_PREFIX = 'spare_'
GATE_INPUTS = 3

# ----------------------------------------------------------------------------
# Spare functions
# ----------------------------------------------------------------------------

RULES = {
    'buf': lambda bits: bits[0], 'inv': lambda bits: not bits[0],
    'and': lambda bits: all(bits), 'nand': lambda bits: not all(bits),
    'or': lambda bits: any(bits), 'nor': lambda bits: not any(bits),
    'aoi21': lambda bits: not (bits[0] and bits[1] or bits[2]),
    'oai21': lambda bits: not ((bits[0] or bits[1]) and bits[2]),
    'aoi22': lambda bits: not (bits[0] and bits[1] or bits[2] and bits[3]),
    'oai22': lambda bits: not ((bits[0] or bits[1]) and (bits[2] or bits[3])),
    'ao22': lambda bits: bits[0] and bits[1] or bits[2] and bits[3],
}
SIZES = {'buf': 1, 'inv': 1, 'aoi21': 3, 'oai21': 3, 'aoi22': 4, 'oai22': 4, 'ao22': 4}


def function_size(function):
    return SIZES.get(function) or int(function[-1])


def function_kind(function):
    return function if function in SIZES else function[:-1]


def table(function):
    """Truth table of a spare function over its inputs in order."""
    size = function_size(function)
    rule = RULES[function_kind(function)]
    return sum(1 << row for row in range(1 << size) if rule([row >> index & 1 for index in range(size)]))


def evaluate(function, inputs, mask):
    """Bit-parallel value of a spare function."""
    size = function_size(function)
    rule = RULES[function_kind(function)]
    value = 0
    for row in range(1 << size):
        if rule([row >> index & 1 for index in range(size)]):
            term = mask
            for index, item in enumerate(inputs):
                term &= item if row >> index & 1 else mask ^ item
            value |= term
    return value


# ----------------------------------------------------------------------------
# Cone of the new registers and ports
# ----------------------------------------------------------------------------

class Cone:
    """Logic of the new netlist between the new registers, the named ports
    and the registers and ports that the base netlist already has.

    A signal is a source and a polarity. Sources are ('register', name), the
    stored value of a register, ('port', name) and ('node', net), the output
    of a logic cell other than a buffer or an inverter."""

    def __init__(self, new, base, registers, ports):
        self.new = new
        self.base = base
        self.registers = registers
        self.ports = ports
        self.nodes = {}
        self.order = []
        self.leaves = set()
        self.cells = set()

    def resolve(self, net):
        inverted = 0
        while True:
            source = self.new.driver.get(net)
            if source is None:
                fail(f'net {net} of the new netlist has no driver')
            name, pin = source
            if not name:
                if pin not in self.base.ports:
                    fail(f'port {pin} is not in the base netlist')
                self.leaves.add(('port', pin))
                return ('port', pin), inverted
            master, pins = self.new.instances[name]
            cell = self.new.cells[master]
            if cell.kind == 'register':
                if name not in self.base.instances and name not in self.registers:
                    fail(f'register {name} of the cone is neither new nor in the base netlist')
                value = register_value(cell, 1, 1)
                flipped = FUNCTIONS.get(cell.functions[pin])(value, 1) == 0
                self.leaves.add(('register', name))
                return ('register', name), inverted ^ int(flipped)
            if cell.kind != 'logic' or len(cell.outputs) != 1:
                fail(f'{name} ({master}) of the cone is no logic cell')
            self.cells.add(name)
            inputs = [pin for pin in cell.inputs if pins.get(pin)]
            function = cell_table(cell) if len(inputs) == 1 else None
            if len(inputs) == 1 and function in (0b10, 0b01):
                inverted ^= int(function == 0b01)
                net = pins[inputs[0]]
                continue
            self.node(name)
            return ('node', pins[cell.outputs[0]]), inverted

    def node(self, name):
        master, pins = self.new.instances[name]
        cell = self.new.cells[master]
        output = pins[cell.outputs[0]]
        if output in self.nodes:
            return
        self.nodes[output] = None
        signals = {pin: self.resolve(pins[pin]) for pin in cell.inputs}
        sources = sorted({source for source, _ in signals.values()})
        function = FUNCTIONS.get(cell.functions[cell.outputs[0]])
        rows = 0
        for row in range(1 << len(sources)):
            value = {source: row >> index & 1 for index, source in enumerate(sources)}
            env = {pin: value[source] ^ inverted for pin, (source, inverted) in signals.items()}
            if function(env, 1) & 1:
                rows |= 1 << row
        self.nodes[output] = (name, master, sources, rows)
        self.order.append(output)


def unate_terms(sources, rows):
    """Sum of products and product of sums of a unate function, as literal lists."""
    size = len(sources)
    ones = [row for row in range(1 << size) if rows >> row & 1]
    polarity = []
    for index in range(size):
        rising = falling = False
        for row in range(1 << size):
            if row >> index & 1:
                continue
            low, high = rows >> row & 1, rows >> (row | 1 << index) & 1
            rising |= high > low
            falling |= low > high
        if rising and falling:
            return None
        polarity.append(1 if falling else 0)

    def flip(row):
        return row ^ sum(bit << index for index, bit in enumerate(polarity))

    def literal(index, value):
        return sources[index], polarity[index] ^ (1 - value)

    # Monotone in the flipped variables: products are the least true points,
    # sums the complements of the greatest false points.
    true_points = {flip(row) for row in ones}
    false_points = {flip(row) for row in range(1 << size)} - true_points
    least = [point for point in true_points if not any(other != point and other & point == other
                                                       for other in true_points)]
    most = [point for point in false_points if not any(other != point and other | point == other
                                                       for other in false_points)]
    products = [[literal(index, 1) for index in range(size) if point >> index & 1] for point in sorted(least)]
    sums = [[literal(index, 1) for index in range(size) if not point >> index & 1] for point in sorted(most)]
    return products, sums


def cover(size, points):
    """Prime implicants that cover the points, chosen greedily, as cubes
    (care mask, values)."""
    full = (1 << size) - 1
    cubes = {(full, point) for point in points}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for mask, value in cubes:
            for index in range(size):
                bit = 1 << index
                if mask & bit and (mask, value ^ bit) in cubes:
                    merged.add((mask & ~bit, value & ~bit))
                    used.add((mask, value))
        primes |= cubes - used
        cubes = merged
    left = set(points)
    chosen = []
    while left:
        best = max(sorted(primes), key=lambda cube: sum(point & cube[0] == cube[1] for point in left))
        chosen.append(best)
        left = {point for point in left if point & best[0] != best[1]}
    return chosen


def binate_terms(sources, rows):
    """Sum of products and product of sums of any function, from prime
    implicant covers of the function and of its complement."""
    size = len(sources)
    ones = [row for row in range(1 << size) if rows >> row & 1]
    zeros = [row for row in range(1 << size) if not rows >> row & 1]
    products = [[(sources[index], 1 - (value >> index & 1)) for index in range(size) if mask >> index & 1]
                for mask, value in cover(size, ones)]
    sums = [[(sources[index], value >> index & 1) for index in range(size) if mask >> index & 1]
            for mask, value in cover(size, zeros)]
    return products, sums


# ----------------------------------------------------------------------------
# Spare gates of the cone
# ----------------------------------------------------------------------------

class Mapping:
    """Spare gates for every node: one AOI, OAI or AO22 cell where the node is
    two terms of at most two literals, else AND and OR gates of up to three
    inputs in two levels. Polarities are chosen later."""

    def __init__(self, cone):
        self.cone = cone
        self.gates = []          # (op, literals) or (op, terms) for ao and oa
        self.node_gate = {}
        for output in cone.order:
            self.build(output)

    def gate(self, op, literals):
        """Gate of AND or OR over literals, split into a tree above three inputs."""
        literals = list(literals)
        while len(literals) > GATE_INPUTS:
            part, literals = literals[:GATE_INPUTS], literals[GATE_INPUTS:]
            self.gates.append((op, part))
            literals.insert(0, (('gate', len(self.gates) - 1), 0))
        if len(literals) == 1:
            return literals[0]
        self.gates.append((op, literals))
        return ('gate', len(self.gates) - 1), 0

    def literal(self, item):
        source, inverted = item
        if source[0] == 'node':
            gate_source, gate_inverted = self.node_gate[source[1]]
            return gate_source, gate_inverted ^ inverted
        return source, inverted

    def build(self, output):
        name, master, sources, rows = self.cone.nodes[output]
        found = unate_terms(sources, rows)
        if found is None:
            found = binate_terms(sources, rows)
        products, sums = found
        if not products or not sums:
            fail(f'{name} ({master}) is constant')

        def cost(terms):
            count = sum(len(term) > 1 for term in terms) + (len(terms) > 1)
            count += sum(max(0, -(-(len(term) - 1) // (GATE_INPUTS - 1)) - 1) for term in terms)
            return count + max(0, -(-(len(terms) - 1) // (GATE_INPUTS - 1)) - 1)

        def compound(terms):
            return len(terms) == 2 and all(len(term) <= 2 for term in terms) and cost(terms) > 1

        for op, terms in (('ao', products), ('oa', sums)):
            if compound(terms):
                terms = sorted(([self.literal(item) for item in term] for term in terms), key=len, reverse=True)
                self.gates.append((op, terms))
                self.node_gate[output] = ('gate', len(self.gates) - 1), 0
                return
        if cost(products) <= cost(sums):
            inner, outer, terms = 'and', 'or', products
        else:
            inner, outer, terms = 'or', 'and', sums
        parts = [self.gate(inner, [self.literal(item) for item in term]) for term in terms]
        self.node_gate[output] = self.gate(outer, parts)


def implement(mapping, available, targets, direct_gates=(), fixed=None):
    """Cells for the gates: function, input signals and output polarity.

    available maps each leaf source to the polarities on base nets, targets
    maps each wanted signal to the polarity that its pin needs. A gate of
    AND or OR may take its inputs as they are or inverted (its dual), and
    gives either polarity. An AO or OA gate gives one polarity only on one
    of the two input choices, because the kit has no OA22."""
    polarity = {}
    inverters = set()
    chosen = []
    fixed = fixed or {}
    reading = {'direct': False}

    def have(source, wanted):
        if reading['direct'] and source in fixed:
            return
        if source[0] == 'gate' or available.get(source) == 'free':
            if source not in polarity:
                polarity[source] = wanted
            if polarity[source] != wanted:
                inverters.add(source)
            return
        if wanted not in available[source]:
            inverters.add(source)

    def price(source, wanted):
        if reading['direct'] and source in fixed:
            return 0 if wanted in fixed[source] else 1
        if source[0] == 'gate' or available.get(source) == 'free':
            return 0 if polarity.get(source, wanted) == wanted else 1
        if source in inverters:
            return 0
        return 0 if wanted in available[source] else 1

    for index, (op, payload) in enumerate(mapping.gates):
        reading['direct'] = index in direct_gates
        literals = [item for term in payload for item in term] if op in ('ao', 'oa') else payload
        direct = sum(price(source, inverted) for source, inverted in literals)
        flipped = sum(price(source, inverted ^ 1) for source, inverted in literals)
        if op in ('ao', 'oa'):
            # The choice that leaves the output free wins a tie.
            free_flip = 0 if op == 'ao' else 1
            flip = free_flip if (direct, flipped)[free_flip] <= (direct, flipped)[1 - free_flip] else 1 - free_flip
            if flip != free_flip:
                polarity.setdefault(('gate', index), 0 if op == 'ao' else 1)
        else:
            # On a tie an OR takes inverted inputs and an AND its own, so
            # that two levels become NAND gates.
            flip = int(flipped < direct or (flipped == direct and op == 'or'))
        for source, inverted in literals:
            have(source, inverted ^ flip)
        chosen.append((index, op, flip))
    reading['direct'] = False
    for signal, wanted in targets.items():
        source, inverted = signal
        have(source, inverted ^ wanted)

    result = []
    for index, op, flip in chosen:
        out = polarity.get(('gate', index), 0)
        payload = mapping.gates[index][1]
        if op in ('ao', 'oa'):
            terms = [[(source, inverted ^ flip) for source, inverted in term] for term in payload]
            size = '22' if len(terms[1]) == 2 else '21'
            # ao on its own inputs or oa on inverted ones is an OR of ANDs
            if (op == 'ao') != bool(flip):
                function = f'aoi{size}' if out else 'ao22'
            else:
                function = f'oai{size}'
            if function == 'ao22' and size == '21':
                terms[1] = terms[1] * 2
            inputs = [item for term in terms for item in term]
        else:
            kind = op if not flip else {'and': 'or', 'or': 'and'}[op]
            out_true = (out == 1) if flip else (out == 0)
            function = (kind if out_true else {'and': 'nand', 'or': 'nor'}[kind]) + str(len(payload))
            inputs = [(source, inverted ^ flip) for source, inverted in payload]
        result.append({'gate': index, 'function': function, 'inputs': inputs, 'polarity': out,
                       'direct': index in direct_gates})
    return result, polarity, sorted(inverters)


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def output_net(netlist, name):
    """Connected output net of a register and whether it carries the complement."""
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    outputs = [pin for pin in cell.outputs if pins.get(pin)]
    if len(outputs) != 1:
        fail(f'{name} has {len(outputs)} connected outputs')
    value = register_value(cell, 1, 1)
    return pins[outputs[0]], FUNCTIONS.get(cell.functions[outputs[0]])(value, 1) == 0


def derive(arguments):
    cells = read_liberty(kit_libraries())
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    prefix = arguments.prefix

    registers = sorted({name for pattern in arguments.register for name in new.registers(pattern)})
    if not registers:
        fail(f'no register of the new netlist matches {" ".join(arguments.register)}')
    old = [name for name in registers if name in base.instances]
    if old:
        fail(f'{", ".join(old)} is in the base netlist already')
    for port in arguments.port:
        if new.ports.get(port) != 'output' or base.ports.get(port) != 'output':
            fail(f'{port} is no output of both netlists')

    # Same clock branch as the named registers of the base
    branch = {tuple(sorted(gate['ENA'] for gate in clock_enables(new, name))) for name in registers}
    reference = sorted({name for pattern in arguments.clock for name in new.registers(pattern)})
    if not reference:
        fail(f'no register matches {" ".join(arguments.clock)}')
    branch |= {tuple(sorted(gate['ENA'] for gate in clock_enables(new, name))) for name in reference}
    if len(branch) != 1:
        fail('the new registers and the clock branch registers sit behind different clock gates')

    cone = Cone(new, base, registers, arguments.port)
    targets = {}
    for name in registers:
        targets[('register', name)] = cone.resolve(new.instances[name][1]['D'])
    for port in arguments.port:
        targets[('port', port)] = cone.resolve(port)
    mapping = Mapping(cone)

    # The copies of a leaf in the base, through its buffers and inverters,
    # are its taps. Each polarity of a leaf that the gates read comes from
    # one tap cell, a spare buffer or inverter next to the tap, so that a
    # base net takes one short branch and the long wires hang on a spare.
    # A new register's spare flop stores the register's value, as the
    # resynthesized flop does, so that the equivalence check can pair them,
    # and its QN gives the complement.
    available = {}
    taps = {}
    for source in sorted(cone.leaves):
        kind, name = source
        if kind == 'port':
            taps[source] = copies(base, input_net(base, name), 0)
        elif name not in registers:
            net, inverted = output_net(base, name)
            taps[source] = copies(base, net, int(inverted))
        # A leaf with taps gives either polarity, and both at the price of a
        # second tap cell.
        available[source] = {1} if source not in taps else 'free'

    wanted = {}
    for target, signal in targets.items():
        signal = mapping.literal(signal)
        wanted[signal] = 0

    # The gates in front of a port read their leaves straight from a tap, so
    # the port path keeps the stages of the base.
    port_cone = set()
    pending = [mapping.literal(targets[('port', port)])[0] for port in arguments.port]
    while pending:
        source = pending.pop()
        if source[0] == 'gate' and source[1] not in port_cone:
            port_cone.add(source[1])
            op, payload = mapping.gates[source[1]]
            literals = [item for term in payload for item in term] if op in ('ao', 'oa') else payload
            pending += [literal[0] for literal in literals]
    fixed = {source: set(found.values()) for source, found in taps.items()}
    gates, polarity, inverted = implement(mapping, available, wanted, port_cone, fixed)

    # Nets and cells
    demanded = set()

    def gate_net(index, value):
        return f'{prefix}n{index}' if value == polarity.get(('gate', index), 0) else f'{prefix}n{index}_bar'

    def leaf_net(source, value, direct=False):
        if source[0] == 'gate':
            return gate_net(source[1], value)
        net = f'{prefix}{flop_label(source[1])}'
        if source not in taps:
            return net if value == 0 else f'{net}_bar'
        direct = direct and value in fixed[source]
        demanded.add((source, value, direct))
        return net + ('_bar' if value else '') + ('_direct' if direct else '')

    plan_cells = []
    for gate in gates:
        index = gate['gate']
        plan_cells.append({'role': f'{prefix}g{index}', 'function': gate['function'],
                           'inputs': [leaf_net(source, value, gate['direct']) for source, value in gate['inputs']],
                           'output': gate_net(index, gate['polarity'])})
    for source in inverted:
        if source[0] != 'gate' and source in taps:
            leaf_net(source, 0)
            leaf_net(source, 1)
            continue
        if source[0] != 'gate':
            plan_cells.append({'role': f'{prefix}{flop_label(source[1])}_inv', 'function': 'inv',
                               'inputs': [leaf_net(source, 1)], 'output': leaf_net(source, 0)})
            continue
        value = polarity[source]
        plan_cells.append({'role': f'{prefix}g{source[1]}_inv', 'function': 'inv',
                           'inputs': [gate_net(source[1], value)], 'output': gate_net(source[1], 1 - value)})
    flops = []
    for name in registers:
        source, value = mapping.literal(targets[('register', name)])
        flops.append({'register': name, 'role': f'{prefix}{flop_label(name)}',
                      'data': leaf_net(source, value), 'output': f'{prefix}{flop_label(name)}_bar'})
    ports = []
    for port in arguments.port:
        source, value = mapping.literal(targets[('port', port)])
        driver = base.driver.get(port)
        if not driver or not driver[0]:
            fail(f'port {port} has no driving cell in the base')
        master, pins = base.instances[driver[0]]
        cell = cells[master]
        if cell.kind != 'logic' or len(cell.inputs) != 1 or cell_table(cell) != 0b10:
            fail(f'port {port} is not driven by a buffer in the base')
        ports.append({'port': port, 'buffer': driver[0], 'pin': cell.inputs[0], 'old': pins[cell.inputs[0]],
                      'net': leaf_net(source, value)})

    # Tap cells, and after an input port's tap a chain of spare buffers,
    # since a port path into a register has no clock-to-output to cover hold
    for source, value, direct in sorted(demanded):
        kind, name = source
        label = flop_label(name) + ('_bar' if value else '') + ('_direct' if direct else '')
        output = f'{prefix}{label}'
        stages = arguments.port_delay if kind == 'port' and not direct else 0
        outputs = [f'{prefix}{label}_delay_{index}' for index in range(stages)] + [output]
        plan_cells.append({'role': f'{prefix}{label}_tap', 'function': 'tap', 'inputs': [], 'output': outputs[0],
                           'leaf': [kind, name], 'polarity': value, 'direct': direct,
                           'taps': sorted([net, tap_value ^ value] for net, tap_value in taps[source].items())})
        for index in range(stages):
            plan_cells.append({'role': f'{prefix}{label}_delay_{index}', 'function': 'buf',
                               'inputs': [outputs[index]], 'output': outputs[index + 1]})

    patch = {'registers': registers, 'cells': plan_cells, 'flops': flops, 'ports': ports,
             'branch': list(branch)[0]}

    # The layout stage joins a net of the same name that already exists, as
    # one of an earlier change would, so every new net must be new.
    taken = sorted({item['output'] for item in plan_cells + flops
                    if item['output'] in base.driver or item['output'] in base.loads})
    if taken:
        fail(f'{", ".join(taken[:5])} is a net of the base already: give the change another --prefix')

    # The mapped gates against the new netlist's cone, over every leaf value
    mismatches, vectors = simulate_mapping(new, cone, patch, targets, registers, arguments.width, prefix)
    if mismatches:
        fail(f'the spare gates differ from the new netlist in {mismatches} of {vectors} vectors')
    with open(arguments.out, 'w') as listing:
        json.dump(patch, listing, indent=1)

    counts = {}
    for cell in plan_cells:
        counts[cell['function']] = counts.get(cell['function'], 0) + 1
    print(f'New registers     {len(registers)}: {", ".join(registers)}')
    print(f'Ports             {", ".join(arguments.port)}')
    print(f'Cone              {len(cone.cells)} cells of the new netlist, {len(cone.nodes)} of them logic, '
          f'{len(cone.leaves)} leaves')
    for kind, name in sorted(cone.leaves):
        found = taps.get((kind, name))
        where = f'{len(found)} taps' if found else 'new register'
        print(f'  {kind:<8} {name:<44} {where}')
    print(f'Spare gates       {len(plan_cells)}: ' + ', '.join(f'{count} {function.upper()}'
                                                             for function, count in sorted(counts.items())))
    print(f'Spare flops       {len(flops)}, no reset (the registers have none)')
    print(f'Port delay        {arguments.port_delay} buffers after each input port tap')
    print(f'Simulation        {vectors} vectors over the leaves, 0 mismatches')
    return 0


def input_net(netlist, port):
    """Net of an input port, or the output of its input buffer."""
    loads = netlist.loads.get(port, [])
    if len(loads) == 1 and loads[0][0]:
        master, pins = netlist.instances[loads[0][0]]
        cell = netlist.cells[master]
        if cell.kind == 'logic' and len(cell.inputs) == 1 and cell_table(cell) == 0b10:
            return pins[cell.outputs[0]]
    return port


def copies(netlist, net, polarity):
    """Nets that carry a net's value through buffers and inverters, with their polarity."""
    found = {net: polarity}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in netlist.loads.get(current, []):
            if not name or name.startswith(SPARE_PREFIX):
                continue
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell.kind != 'logic' or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            function = cell_table(cell)
            output = pins.get(cell.outputs[0])
            if function in (0b01, 0b10) and output and output not in found and output not in netlist.ports:
                found[output] = found[current] ^ int(function == 0b01)
                pending.append(output)
    return found


def flop_label(name):
    base = name.split('$')[0].split('.')[-1]
    return re.sub(r'\W+', '_', base).strip('_')


def simulate_mapping(new, cone, patch, targets, registers, width, prefix):
    """Next values of the new registers and the ports, from the new netlist and from the spare cells."""
    random.seed(3)
    mask = (1 << width) - 1
    simulator = Simulator(new)
    total = 0
    rounds = 4
    for _ in range(rounds):
        seeds = {}
        values = simulator.run(seeds, width, constants={'scan_en': 0})
        def leaf_value(kind, name):
            if kind == 'port':
                return values[name]
            return seeds.setdefault(('register', name), random.getrandbits(width))

        nets = {f'{prefix}{flop_label(name)}_bar': mask ^ leaf_value('register', name) for name in registers}
        for cell in patch['cells']:
            if cell['function'] == 'tap':
                nets[cell['output']] = leaf_value(*cell['leaf']) ^ (mask if cell['polarity'] else 0)
        pending = [cell for cell in patch['cells'] if cell['function'] != 'tap']
        while pending:
            waiting = []
            for cell in pending:
                if not all(net in nets for net in cell['inputs']):
                    waiting.append(cell)
                    continue
                nets[cell['output']] = evaluate(cell['function'], [nets[net] for net in cell['inputs']], mask)
            if len(waiting) == len(pending):
                fail('the spare gates form a loop or read an unknown net')
            pending = waiting
        wanted = next_states(new, values, seeds, registers, mask)
        for flop in patch['flops']:
            name = flop['register']
            enable = mask
            for gate in clock_enables(new, name):
                enable &= values.get(gate['ENA'], 0) | values.get(gate.get('SE'), 0)
            seen = nets[flop['data']] & enable | seeds[('register', name)] & ~enable & mask
            total += bin((seen ^ wanted[name]) & mask).count('1')
        for port in patch['ports']:
            total += bin((nets[port['net']] ^ values[port['port']]) & mask).count('1')
    return total, rounds * width


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

def free_cells(netlist):
    """Free spare gates by function, and free spare flops: spare cells whose
    outputs are open and whose inputs all hang on spare tie cells."""
    ties = {net for net in tie_nets(netlist) if netlist.driver[net][0].startswith(SPARE_PREFIX)}
    functions = ['buf', 'inv', 'aoi21', 'oai21', 'aoi22', 'oai22', 'ao22']
    functions += [f'{kind}{size}' for kind in ('and', 'nand', 'or', 'nor') for size in (2, 3)]
    tables = {(function_size(function), table(function)): function for function in functions}
    gates, flops = {}, []
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        cell = netlist.cells[master]
        if any(pins.get(pin) for pin in cell.outputs):
            continue
        if not all(pins.get(pin) in ties for pin in cell.inputs):
            continue
        if cell.kind == 'register':
            flops.append(name)
        elif cell.kind == 'logic' and len(cell.outputs) == 1:
            function = tables.get((len(cell.inputs), cell_table(cell)))
            if function:
                gates.setdefault(function, []).append(name)
    return gates, flops


def read_slack(path, netlist):
    """Setup slack of each net at its driver pin, from a pin listing."""
    found = {}
    with open(path) as listing:
        for line in listing:
            fields = line.rstrip('\n').split('\t')
            name, _, pin = fields[0].rpartition('/')
            if name not in netlist.instances:
                continue
            master, pins = netlist.instances[name]
            if netlist.cells[master].directions.get(pin) == 'output' and pins.get(pin):
                try:
                    found[pins[pin]] = float(fields[1])
                except ValueError:
                    continue
    return found


def map_spares(arguments):
    with open(arguments.patch) as listing:
        patch = json.load(listing)
    cells = read_liberty(kit_libraries())
    base = Netlist(arguments.base, cells)
    centre = cell_centres(arguments.def_file)

    gates, flops = free_cells(base)
    free_count = sum(len(names) for names in gates.values()) + len(flops)
    earlier_spares(arguments, gates, flops)

    slack = read_slack(arguments.slack, base) if arguments.slack else {}

    def pins_of(net):
        names = [name for name, _ in base.loads.get(net, []) if name]
        driver = base.driver.get(net, ('', ''))[0]
        return [centre(name) for name in names + ([driver] if driver else [])]

    def driver_place(net):
        return centre(base.driver[net][0])

    # A direct tap is the base net itself: the tap of the right polarity
    # with the most slack.
    substitute = {}
    for cell in patch['cells']:
        if cell.get('direct'):
            ranked = [(slack.get(net, 0.0), net) for net, value in cell['taps'] if value == 0]
            substitute[cell['output']] = max(ranked)[1]
    items = []
    for cell in patch['cells']:
        if cell.get('direct'):
            continue
        item = dict(cell, kind='gate', inputs=[substitute.get(net, net) for net in cell['inputs']])
        items.append(item)
    items += [{'role': flop['role'], 'function': 'flop', 'inputs': [flop['data']], 'output': flop['output'],
               'kind': 'flop', 'register': flop['register']} for flop in patch['flops']]

    # Pins on each net: the fixed ones by place, the new cells by role. A
    # tap cell is held by its tap's driver through a net of its own.
    fixed = {}
    for net in substitute.values():
        fixed[net] = [driver_place(net)]
    for port in patch['ports']:
        fixed.setdefault(substitute.get(port['net'], port['net']), []).append(centre(port['buffer']))
    members = {}
    for item in items:
        for net in item['inputs'] + [item['output']]:
            members.setdefault(net, []).append(item['role'])

    position = {item['role']: None for item in items}
    taken = {}
    chosen = {}

    def choose_taps(final):
        """Tap of each tap cell: with the slack asked for, the nearest to the
        cell, else the one with the most slack."""
        for item in items:
            if item['function'] != 'tap':
                continue
            ranked = []
            for net, value in item['taps']:
                if not base.driver.get(net, ('', ''))[0] or net in base.ports:
                    continue
                place = driver_place(net)
                where = position[item['role']] or place
                ranked.append((slack.get(net, 0.0) if slack else arguments.need,
                               abs(place[0] - where[0]) + abs(place[1] - where[1]), net, value))
            if not ranked:
                fail(f'{item["role"]} has no tap in the base')
            fit = [entry for entry in ranked if entry[0] >= arguments.need]
            if fit and (final or position[item['role']]):
                best = min(fit, key=lambda entry: entry[1])
            else:
                best = max(ranked)
            chosen[item['role']] = best
            item['inputs'] = [best[2]]
            item['tap_function'] = 'inv' if best[3] else 'buf'
            fixed[f'@{item["role"]}'] = [driver_place(best[2])]

    def settle(rounds=40):
        everything = [point for points in fixed.values() for point in points]
        middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
        for role in position:
            if role not in taken and position[role] is None:
                position[role] = middle
        for _ in range(rounds):
            for item in items:
                role = item['role']
                if role in taken:
                    continue
                points = list(fixed.get(f'@{role}', []))
                for net in item['inputs'] + [item['output']]:
                    if item['function'] == 'tap' and net in item['inputs']:
                        continue
                    points += fixed.get(net, [])
                    points += [position[other] for other in members.get(net, []) if other != role]
                if points:
                    position[role] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Each new cell goes where its connected pins are, found by repeated
    # averaging with the fixed pins held; then it takes the nearest free
    # spare of its function: the flops, the port path, the tap cells (by
    # their taps), then the rest.
    choose_taps(False)
    settle()
    choose_taps(True)
    settle()
    port_nets = {port['net'] for port in patch['ports']}
    order = [item for item in items if item['kind'] == 'flop']
    order += [item for item in items if item['kind'] == 'gate' and item['output'] in port_nets]
    order += [item for item in items if item['function'] == 'tap' and item not in order]
    order += [item for item in items if item not in order]
    used = set()
    rows = []
    for item in order:
        role = item['role']
        x, y = position[role]
        if item['function'] == 'tap':
            x, y = driver_place(item['inputs'][0])
        function = item.get('tap_function', item['function'])
        names = flops if item['kind'] == 'flop' else gates.get(function, [])
        best = None
        for spare in names:
            if spare in used:
                continue
            spare_x, spare_y = centre(spare)
            distance = abs(spare_x - x) + abs(spare_y - y)
            if best is None or distance < best[1]:
                best = (spare, distance)
        if best is None or best[1] > arguments.reach:
            found = f'the nearest is {best[1]:.1f} um away' if best else 'there is none'
            fail(f'no free {function} spare within {arguments.reach:g} um of ({x:.1f}, {y:.1f}) '
                 f'for {role}: {found}')
        used.add(best[0])
        taken[role] = best[0]
        position[role] = centre(best[0])
        rows.append((dict(item, function=function), best[0], best[1], (x, y)))
        settle(10)

    # Clock of each flop: the nearest leaf net among those of the branch registers
    clock_nets = {}
    for pattern in arguments.clock:
        for name in base.registers(pattern):
            net = base.instances[name][1].get('CLK')
            gates_on = tuple(sorted(gate['ENA'] for gate in clock_enables(base, name)))
            clock_nets.setdefault(net, (gates_on, []))[1].append(name)
    if not clock_nets:
        fail(f'no register of the base matches {" ".join(arguments.clock)}')
    if len({gates_on for gates_on, _ in clock_nets.values()}) != 1:
        fail('the clock branch registers of the base sit behind different clock gates')

    def clock_distance(net, point):
        names = [load for load, _ in base.loads.get(net, []) if load]
        return min(abs(centre(name)[0] - point[0]) + abs(centre(name)[1] - point[1]) for name in names)

    plan_cells = []
    for item, spare, distance, target in rows:
        master, pins = base.instances[spare]
        cell = cells[master]
        if item['kind'] == 'flop':
            place = centre(spare)
            clock = min(clock_nets, key=lambda net: clock_distance(net, place))
            connections = {'CLK': clock, 'D': item['inputs'][0]}
            connections[[pin for pin in cell.outputs][0]] = item['output']
        else:
            connections = dict(zip(cell.inputs, item['inputs']))
            connections[cell.outputs[0]] = item['output']
        plan_cells.append({'spare': spare, 'master': master, 'function': item['function'], 'role': item['role'],
                           'pins': connections, 'place': centre(spare), 'target': target, 'distance': distance})
    moves = [{'instance': port['buffer'], 'pin': port['pin'], 'net': substitute.get(port['net'], port['net']),
              'old': port['old']} for port in patch['ports']]
    plan = {'cells': plan_cells, 'moves': moves, 'registers': {flop['role']: flop['register']
                                                              for flop in patch['flops']}}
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
        listing.write('}\nset eco_gates {}\n')

    print(f'{"Spare":<22} {"Function":<8} {"Role":<22} {"x (um)":>8} {"y (um)":>8} {"From (um)":>9}  Nets')
    for item in plan_cells:
        x, y = item['place']
        nets = ' '.join(f'{pin}={net}' for pin, net in item['pins'].items())
        print(f'{item["spare"]:<22} {item["function"].upper():<8} {item["role"]:<22} {x:8.2f} {y:8.2f} '
              f'{item["distance"]:9.2f}  {nets}')
    for move in moves:
        print(f'{move["instance"]}/{move["pin"]} moved from {move["old"]} to {move["net"]}')
    print(f'{len(plan_cells)} spares of {free_count} free, {len(moves)} load pins moved')
    for earlier in arguments.earlier:
        with open(earlier) as listing:
            previous = json.load(listing)
        names = sorted(item['spare'] for item in previous['cells'])
        print(f'Spares of {earlier}: {len(names)}, ' + ', '.join(names))
    return 0


def earlier_spares(arguments, gates, flops):
    """Spares of the plans of earlier changes, each of which the layout
    must hold in use."""
    free = set(flops) | {name for names in gates.values() for name in names}
    for earlier in arguments.earlier:
        with open(earlier) as listing:
            previous = json.load(listing)
        still = sorted(item['spare'] for item in previous['cells'] if item['spare'] in free)
        if still:
            fail(f'{", ".join(still[:5])} of {earlier} is free in {arguments.base}, which is then not the '
                 f'layout of that change')


# ----------------------------------------------------------------------------
# Check of the patched netlist
# ----------------------------------------------------------------------------

def check(arguments):
    """The patched layout's netlist against the new netlist, by simulation.

    Both start from the same random register, macro and input values, the
    spare flops from the values of the registers that they stand for.
    The next value of every register of both netlists and every common
    output port but the scan outputs are compared."""
    random.seed(arguments.seed)
    with open(arguments.plan) as listing:
        plan = json.load(listing)
    cells = read_liberty(kit_libraries())
    patched = Netlist(arguments.patched, cells)
    new = Netlist(arguments.new, cells)
    spares = {item['spare']: plan['registers'][item['role']] for item in plan['cells'] if item['function'] == 'flop'}
    for spare, name in spares.items():
        if spare not in patched.instances or name not in new.instances:
            fail(f'{spare} or {name} is missing')
    # A new netlist taken from the layout holds the used spare flops still
    # free, so they are compared as the registers that they stand for.
    common = sorted(name for name, (master, _) in new.instances.items()
                    if cells[master].kind == 'register' and name in patched.instances and name not in spares)
    ports = sorted(port for port, way in new.ports.items() if way == 'output' and patched.ports.get(port) == 'output'
                   and not any(matches(pattern, port) for pattern in arguments.skip_port))
    mask = (1 << arguments.width) - 1
    patched_run = Simulator(patched)
    new_run = Simulator(new)
    total = 0
    points = {}
    for _ in range(arguments.rounds):
        seeds = {}
        new_values = new_run.run(seeds, arguments.width, constants={arguments.scan_enable: 0})
        for spare, name in spares.items():
            seeds[('register', spare)] = seeds[('register', name)]
        patched_values = patched_run.run(seeds, arguments.width, constants={arguments.scan_enable: 0})
        wanted = next_states(new, new_values, seeds, common + sorted(spares.values()), mask)
        seen = next_states(patched, patched_values, seeds, common + sorted(spares), mask)
        for spare, name in spares.items():
            seen[name] = seen.pop(spare)
        for port in ports:
            wanted[port] = new_values.get(port, 0)
            seen[port] = patched_values.get(port, 0)
        for key, value in wanted.items():
            bits = bin((value ^ seen[key]) & mask).count('1')
            if bits:
                points[key] = points.get(key, 0) + bits
                total += bits
    vectors = arguments.rounds * arguments.width
    if total:
        listed = ', '.join(f'{key} ({bits})' for key, bits in sorted(points.items())[:8])
        fail(f'{arguments.patched}: {total} mismatching bits against {arguments.new} in {vectors} vectors at '
             f'{len(points)} points: {listed}')
    print(f'METAL PATCH PASS: {arguments.patched} matches {arguments.new} at {len(common) + len(spares)} registers '
          f'and {len(ports)} ports in {vectors} vectors')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('derive', help='cone of the new registers, as spare gates')
    command.add_argument('--base', required=True, help='netlist of the routed block')
    command.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    command.add_argument('--register', nargs='+', required=True, help='new registers')
    command.add_argument('--port', nargs='*', default=[], help='output ports whose logic changes')
    command.add_argument('--clock', nargs='+', required=True, help='registers of the clock branch')
    command.add_argument('--port-delay', type=int, default=0, help='spare buffers between an input port and the gates')
    command.add_argument('--prefix', default='metal_', help='start of the names of the new nets and roles')
    command.add_argument('--width', type=int, default=1024)
    command.add_argument('--out', required=True)
    command = commands.add_parser('map', help='free spare cell of each new cell')
    command.add_argument('--base', required=True, help='netlist of the routed block')
    command.add_argument('--def', dest='def_file', required=True, help='DEF of the routed block')
    command.add_argument('--patch', required=True)
    command.add_argument('--clock', nargs='+', required=True, help='registers whose leaf nets clock the flops')
    command.add_argument('--reach', type=float, default=60.0, help='farthest spare, in um')
    command.add_argument('--slack', help='setup and hold slack of every pin of the base')
    command.add_argument('--need', type=float, default=100.0, help='setup slack of a tapped net, in ps')
    command.add_argument('--earlier', nargs='*', default=[],
                         help='plans of earlier changes on the same layout, whose spares must be in use')
    command.add_argument('--out', required=True, help='plan in JSON')
    command.add_argument('--tcl', required=True, help='plan for the layout stage')
    command = commands.add_parser('check', help='patched netlist against the new one')
    command.add_argument('--patched', required=True)
    command.add_argument('--new', required=True)
    command.add_argument('--plan', required=True)
    command.add_argument('--scan-enable', default='scan_en')
    command.add_argument('--skip-port', nargs='*', default=['scan_out*'],
                         help='outputs that only the scan chains drive in the patched netlist')
    command.add_argument('--width', type=int, default=1024)
    command.add_argument('--rounds', type=int, default=4)
    command.add_argument('--seed', type=int, default=2)
    arguments = parser.parse_args()
    commands = {'derive': derive, 'map': map_spares, 'check': check}
    return commands[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
