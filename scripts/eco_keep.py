#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_keep.py
# Splices changed cones of a fresh synthesis into the base
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$")
DECLARATION = re.compile(r"^  (input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+);$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
SEQUENTIAL = re.compile(r"^\s*(?:ff|ff_bank|latch)\s*\(")
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
DRIVE = re.compile(r"x\d*p?\d*_ASAP7_75t_[A-Z]+$")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.registers = set()
        self.clock_gates = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = CELL.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        self.outputs.setdefault(cell, set())
                        continue
                    if cell is None:
                        continue
                    match = LIBERTY_PIN.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = DIRECTION.match(line)
                    if match and pin and match.group(1) == "output":
                        self.outputs[cell].add(pin)
                    elif SEQUENTIAL.match(line):
                        self.registers.add(cell)
                    elif CLOCK_GATE.match(line):
                        self.clock_gates.add(cell)
        # The gate model of the clock gate is CLK & (ENA | SE), as in the
        # register-level miter, so it is copied like logic.
        self.registers -= self.clock_gates

    def output_pins(self, cell):
        if cell not in self.outputs:
            sys.exit("eco_keep: cell %s is in no Liberty file" % cell)
        return self.outputs[cell]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def bare(name):
    return name.strip()[1:].rstrip() if name.startswith("\\") else name.strip()


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else "\\" + name + " "


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bare(part) for part in expression.strip("{} ").split(",")]
    return [bare(expression)] if expression else []


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.head = []
        self.ports = {}
        self.wires = []
        self.instances = {}
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while not lines[index].startswith("module "):
            index += 1
        while not lines[index].rstrip().endswith(");"):
            self.head.append(lines[index])
            index += 1
        self.head.append(lines[index])
        index += 1
        while index < len(lines):
            line = lines[index]
            index += 1
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = bare(name)
                width = (int(high) - int(low) + 1) if high else 1
                if kind == "wire":
                    self.wires.append((name, high, low))
                else:
                    self.ports[name] = (kind, width, high, low)
                continue
            match = INSTANCE.match(line)
            if match:
                cell, name = match.group(1), bare(match.group(2))
                pins = []
                while lines[index] != "  );":
                    pin = PIN.match(lines[index])
                    if not pin:
                        sys.exit("eco_keep: cannot read %r in %s" % (lines[index], path))
                    pins.append([pin.group(1), bits(pin.group(2))])
                    index += 1
                index += 1
                self.instances[name] = [cell, pins]
                continue
            if line.strip() in ("", "endmodule") or line.startswith("/*"):
                continue
            sys.exit("eco_keep: cannot read %r in %s" % (line, path))
        self.index()

    def index(self):
        self.driver = {}
        self.readers = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.library.output_pins(cell)
            for pin, nets in pins:
                for position, net in enumerate(nets):
                    if pin in outputs:
                        if net in self.driver:
                            sys.exit("eco_keep: net %s has two drivers" % net)
                        self.driver[net] = (name, pin, position)
                    else:
                        self.readers.setdefault(net, []).append((name, pin, position))
        self.registers = {}
        for name, (cell, _) in self.instances.items():
            if cell in self.library.registers:
                key = name.split("$", 1)[0]
                if key in self.registers:
                    sys.exit("eco_keep: register %s given twice" % key)
                self.registers[key] = name

    def is_boundary(self, name):
        cell = self.instances[name][0]
        return cell in self.library.registers or cell.startswith("fake")

    def port_bits(self, kind):
        found = []
        for name, (direction, width, high, low) in self.ports.items():
            if direction != kind:
                continue
            if high is None:
                found.append(name)
            else:
                step = -1 if int(high) >= int(low) else 1
                found.extend("%s[%d]" % (name, bit) for bit in range(int(high), int(low) + step, step))
        return found

    def pin(self, name, pin_name):
        for pin, nets in self.instances[name][1]:
            if pin == pin_name:
                return nets
        return None


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def function_key(cell):
    return DRIVE.sub("", cell)


def structure(netlist, interned, scope):
    """Each point of a netlist with a number that stands for its cone, and
    whether the cone reads a register in scope."""
    library = netlist.library
    inputs = set(netlist.port_bits("input"))
    known = {}
    reads = {}

    def cone(net):
        if net in known:
            return known[net]
        reads[net] = False
        if net in inputs:
            key = ("input", net)
        elif net not in netlist.driver:
            key = ("undriven", net)
        else:
            instance, pin, position = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            if cell in library.registers:
                key = ("register", instance.split("$", 1)[0], pin)
                reads[net] = in_scope(key[1], scope)
            elif cell.startswith("fake"):
                key = ("macro", instance, pin, position)
            else:
                outputs = library.output_pins(cell)
                key = (function_key(cell), pin,
                       tuple((name, tuple(cone(each) for each in nets))
                             for name, nets in sorted(pins) if name not in outputs))
                reads[net] = any(reads[each] for name, nets in pins if name not in outputs for each in nets)
        known[net] = interned.setdefault(key, len(interned))
        return known[net]

    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in library.registers or cell.startswith("fake"):
            outputs = library.output_pins(cell)
            for pin, nets in pins:
                if pin in outputs:
                    continue
                for position, net in enumerate(nets):
                    if cell in library.registers:
                        point = ("register", name.split("$", 1)[0], pin, 0)
                    else:
                        point = ("macro", name, pin, len(nets) - 1 - position)
                    points[point] = (cone(net), reads[net])
    for net in netlist.port_bits("output"):
        name, _, bit = net.partition("[")
        points[("port", name, None, int(bit.rstrip("]") or 0))] = (cone(net), reads[net])
    return points


def in_scope(register, scope):
    return any(register.startswith(prefix + ".") for prefix in scope)


def changed_points(base, fresh, scope):
    """Every pin of a register in scope, points that read one of them and
    differ in structure, and ports and macro pins that differ in structure.
    Logic of a changed module can reach other modules' registers without a
    register between them (a clear's next value, say)."""
    sys.setrecursionlimit(200000)
    interned = {}
    base_points = structure(base, interned, scope)
    fresh_points = structure(fresh, interned, scope)
    points = []
    for point, (cone, reads) in sorted(fresh_points.items()):
        if point not in base_points:
            continue
        kind, name = point[0], point[1]
        if kind == "register" and in_scope(name, scope):
            points.append(point)
        elif cone != base_points[point][0] and (reads or kind != "register"):
            points.append(point)
    return points


def simulated(path):
    """Points that random inputs showed to differ."""
    found = set()
    for line in open(path):
        if not line.startswith("different "):
            continue
        name, bit = re.fullmatch(r"(.*)\[(\d+)\]", line.split(None, 1)[1].strip()).groups()
        if ".cut." in name:
            register, pin = name.split(".cut.", 1)
            found.add(("register", register.split("$", 1)[0], pin, 0))
        else:
            instance, _, pin = name.rpartition(".")
            found.add(("macro", instance, pin, int(bit)) if instance else ("port", name, None, int(bit)))
    return found


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

class Splice:
    def __init__(self, base, fresh):
        self.base = base
        self.fresh = fresh
        self.mapped = {}
        self.copied = {}
        self.added_registers = []
        self.added_cells = 0
        self.reused_cells = 0
        self.new_wires = []
        self.inputs = set(fresh.port_bits("input"))
        self.hashed = {}
        for name, (cell, pins) in base.instances.items():
            if base.is_boundary(name):
                continue
            self.hashed.setdefault(self.signature(cell, pins, base.library), name)

    def signature(self, cell, pins, library):
        outputs = library.output_pins(cell)
        inputs = tuple(sorted((pin, tuple(nets)) for pin, nets in pins if pin not in outputs))
        return (function_key(cell), inputs)

    def new_net(self, net):
        name = "eco_" + net.replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
        self.new_wires.append(name)
        return name

    def net(self, net):
        """The base net that carries what the fresh net carries."""
        if net in self.mapped:
            return self.mapped[net]
        if net in self.inputs:
            return net
        if net not in self.fresh.driver:
            sys.exit("eco_keep: net %s of the fresh netlist has no driver" % net)
        instance, pin, position = self.fresh.driver[net]
        cell, pins = self.fresh.instances[instance]
        if cell in self.fresh.library.registers:
            key = instance.split("$", 1)[0]
            if key in self.base.registers:
                result = self.base.pin(self.base.registers[key], pin)[position]
            else:
                result = self.add_register(instance)[pin][position]
        elif cell.startswith("fake"):
            if instance not in self.base.instances:
                sys.exit("eco_keep: macro %s is not in the base" % instance)
            result = self.base.pin(instance, pin)[position]
        else:
            result = self.copy_gate(instance)[pin][position]
        self.mapped[net] = result
        return result

    def add_register(self, instance):
        cell, pins = self.fresh.instances[instance]
        outputs = self.fresh.library.output_pins(cell)
        named = {pin: [self.new_net(net) for net in nets] for pin, nets in pins if pin in outputs}
        for pin, nets in pins:
            if pin in outputs:
                for net, new in zip(nets, named[pin]):
                    self.mapped[net] = new
        self.base.instances[instance] = [cell, [[pin, named[pin]] if pin in outputs else [pin, None]
                                                for pin, _ in pins]]
        self.base.registers[instance.split("$", 1)[0]] = instance
        self.added_registers.append(instance)
        for entry, (pin, nets) in zip(self.base.instances[instance][1], pins):
            if pin not in outputs:
                entry[1] = [self.net(net) for net in nets]
        return named

    def copy_gate(self, instance):
        if instance in self.copied:
            return self.copied[instance]
        cell, pins = self.fresh.instances[instance]
        outputs = self.fresh.library.output_pins(cell)
        inputs = [[pin, [self.net(net) for net in nets]] for pin, nets in pins if pin not in outputs]
        match = self.hashed.get(self.signature(cell, inputs, self.fresh.library))
        if match is not None:
            named = {pin: self.base.pin(match, pin) for pin, _ in pins if pin in outputs}
            if all(named.values()):
                self.reused_cells += 1
                self.copied[instance] = named
                return named
        named = {pin: [self.new_net(net) for net in nets] for pin, nets in pins if pin in outputs}
        name = "eco_" + instance
        self.base.instances[name] = [cell, [[pin, named[pin]] for pin, _ in pins if pin in outputs] + inputs]
        self.hashed.setdefault(self.signature(cell, inputs, self.fresh.library), name)
        self.added_cells += 1
        self.copied[instance] = named
        return named

    def rewire(self, points):
        # Ports first, so that no copied cone is tied to the old port net
        ports = [(name, bit) for kind, name, _, bit in points if kind == "port"]
        for name, bit in ports:
            self.detach_port(name, bit)
        self.hashed = {}
        for name, (cell, pins) in self.base.instances.items():
            if not self.base.is_boundary(name):
                self.hashed.setdefault(self.signature(cell, pins, self.base.library), name)
        for kind, name, pin, bit in points:
            if kind == "register":
                base_name = self.base.registers.get(name)
                fresh_name = self.fresh.registers.get(name)
                if base_name is None or fresh_name is None:
                    sys.exit("eco_keep: register %s is not in both netlists" % name)
                source = self.fresh.pin(fresh_name, pin)
                target = self.base.pin(base_name, pin)
                if source is None or target is None:
                    sys.exit("eco_keep: register %s changed its cell (%s)" % (name, pin))
                target[0] = self.net(source[0])
            elif kind == "macro":
                source = self.fresh.pin(name, pin)
                target = self.base.pin(name, pin)
                position = len(source) - 1 - bit
                target[position] = self.net(source[position])
        for name, bit in ports:
            self.rewire_port(name, bit)

    def port_net(self, name, bit):
        high = self.base.ports[name][2]
        return name if high is None else "%s[%d]" % (name, bit)

    def detach_port(self, name, bit):
        net = self.port_net(name, bit)
        kept = "eco_old_" + net.replace("[", "_").replace("]", "_")
        self.new_wires.append(kept)
        for _, pins in self.base.instances.values():
            for entry in pins:
                if net in entry[1]:
                    entry[1] = [kept if each == net else each for each in entry[1]]

    def rewire_port(self, name, bit):
        net = self.port_net(name, bit)
        kept = "eco_old_" + net.replace("[", "_").replace("]", "_")
        source = self.net(net)
        driver = None
        for instance, pins in self.base.instances.items():
            if not instance.startswith("eco_") or self.base.is_boundary(instance):
                continue
            outputs = self.base.library.output_pins(pins[0])
            for pin, nets in pins[1]:
                if pin in outputs and source in nets:
                    driver = (instance, pin)
        if driver is not None:
            for _, pins in self.base.instances.values():
                for entry in pins:
                    entry[1] = [net if each == source else each for each in entry[1]]
            self.mapped = {key: (net if value == source else value) for key, value in self.mapped.items()}
            return
        # A port fed straight by a register or an input needs a buffer
        self.base.instances["eco_port_" + kept[8:]] = ["BUFx2_ASAP7_75t_R", [["Y", [net]], ["A", [source]]]]
        self.added_cells += 1

    def sweep(self):
        """Removes logic that nothing reads any more."""
        ports = set(self.base.port_bits("output"))
        removed = 0
        while True:
            self.base.index()
            dead = []
            for name, (cell, pins) in self.base.instances.items():
                if self.base.is_boundary(name):
                    continue
                outputs = self.base.library.output_pins(cell)
                nets = [net for pin, each in pins if pin in outputs for net in each]
                if all(net not in self.base.readers and net not in ports for net in nets):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                del self.base.instances[name]
            removed += len(dead)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(netlist, extra_wires, path, note):
    used = set()
    for _, pins in netlist.instances.values():
        for _, nets in pins:
            used.update(nets)
    lines = [note]
    lines.extend(netlist.head)
    for name, (kind, width, high, low) in netlist.ports.items():
        lines.append("  %s %s%s;" % (kind, "[%s:%s] " % (high, low) if high is not None else "", written(name)))
    declared = set()
    for name, high, low in netlist.wires:
        if name in used or high is not None:
            lines.append("  wire %s%s;" % ("[%s:%s] " % (high, low) if high is not None else "", written(name)))
            declared.add(name)
    for name in extra_wires:
        if name in used and name not in declared:
            lines.append("  wire %s;" % written(name))
            declared.add(name)
    for name, (cell, pins) in netlist.instances.items():
        lines.append("  %s %s (" % (cell, written(name)))
        connections = []
        for pin, nets in pins:
            if len(nets) == 1:
                text = written(nets[0])
            else:
                text = "{ " + ", ".join(written(net) for net in nets) + " }"
            connections.append("    .%s(%s)" % (pin, text))
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist whose structure is kept")
    parser.add_argument("--fresh", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--scope", required=True, help="instances of the changed modules, separated by spaces")
    parser.add_argument("--differ", required=True, help="points that random inputs showed to differ")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = Library(args.libs.split())
    base = Netlist(args.base, library)
    fresh = Netlist(args.fresh, library)
    points = changed_points(base, fresh, args.scope.split())

    # A point that differs outside the scope means the scope is wrong
    outside = sorted(simulated(args.differ) - set(points))
    for kind, name, pin, bit in outside:
        print("differs outside the scope: %s %s %s %d" % (kind, name, pin, bit))

    splice = Splice(base, fresh)
    splice.rewire(points)
    removed = splice.sweep()
    write(base, splice.new_wires, args.output,
          "/* base %s, changed cones from %s */" % (args.base, args.fresh))

    registers = sorted({name for kind, name, _, _ in points if kind == "register"})
    print("changed points %d: registers %d, ports %d, macro pins %d"
          % (len(points), len(registers), sum(kind == "port" for kind, *_ in points),
             sum(kind == "macro" for kind, *_ in points)))
    for kind, name, pin, bit in points:
        if kind == "register":
            print("changed register %s %s" % (name, pin))
        else:
            print("changed %s %s%s[%d]" % (kind, name, "" if pin is None else "." + pin, bit))
    for name in splice.added_registers:
        print("added register %s" % name)
    print("cells added %d, reused %d, removed %d" % (splice.added_cells, splice.reused_cells, removed))
    if outside:
        print("FAIL: %d points differ outside the scope" % len(outside))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
