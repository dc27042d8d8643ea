#!/usr/bin/env python3
"""Find the logic cones that a functional change alters, and write them as edits of a routed database.

The layout's netlist and the new synthesized one share the names of registers and memories, while gates and nets
differ. Every net gets the values that its function takes over random patterns of the registers, memories, ports
and constants behind it, the same patterns in both netlists. A register input whose values differ from the
layout's, and every input of a new register, is rebuilt from the new netlist. Each of its gates is taken from the
layout where a layout gate has the same structure, buffers and drive strengths aside, and is added otherwise. The
final netlist is proved equal to the new RTL afterwards.
"""

import argparse
import hashlib
import random
import re
import sys

LEAF_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllr", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")
BUFFER_PREFIXES = ("sg13g2_buf_",)
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp", "sg13g2_lgcp")
SPARE_PREFIX = "spare_"

# clock pins by cell, from the Liberty files
CLOCK_PINS = {}


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    directions = {}
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*\"?true\"?", line) and cell and pin:
                    CLOCK_PINS.setdefault(cell, set()).add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return directions, functions


def compile_function(text):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        sys.exit(f"eco_cones: cannot read the function {text}")
    return compile(expression, text, "eval")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, and the module's ports with their directions."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this reader does not follow")

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                nets = [unescape(net) for net in connection.strip("{} ").split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif connection:
                pins[pin] = unescape(connection)
        instances[unescape(name)] = (master, pins)
    return ports, instances


def pin_direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco_cones: no Liberty cell {master}")
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "output":
                    self.driver[net] = ("inst", name, pin)
        self.keys = {}
        self.signatures = {}
        self.supports = {}

    def is_leaf(self, master):
        return master.startswith(LEAF_PREFIXES)

    def key(self, net, table):
        """The net's function as an interned integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                sys.exit(f"eco_cones: net {current} has no driver")
            if driver[0] == "port":
                self.keys[current] = table.intern(("port", driver[1]))
                stack.pop()
                continue
            _, name, pin = driver
            master, pins = self.instances[name]
            if master in TIES:
                self.keys[current] = table.intern(("const", TIES[master]))
                stack.pop()
                continue
            if self.is_leaf(master):
                self.keys[current] = table.intern(("leaf", name, pin))
                stack.pop()
                continue
            inputs = sorted(p for p in pins if pin_direction(self.directions, master, p) == "input")
            waiting = [pins[p] for p in inputs if pins[p] not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            if master.startswith(BUFFER_PREFIXES):
                self.keys[current] = self.keys[pins[inputs[0]]]
            else:
                function = re.sub(r"_\d+$", "", master)
                self.keys[current] = table.intern(
                    ("gate", function, pin, tuple((p, self.keys[pins[p]]) for p in inputs)))
            stack.pop()
        return self.keys[net]


    def signature(self, net, functions):
        """The net's values over the random patterns, from the same leaf values in every netlist."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver[current]
            if driver[0] == "port":
                self.signatures[current] = random_bits(("port", driver[1]))
                stack.pop()
                continue
            _, name, pin = driver
            master, pins = self.instances[name]
            if master in TIES:
                self.signatures[current] = MASK if TIES[master] else 0
                stack.pop()
                continue
            if self.is_leaf(master):
                self.signatures[current] = random_bits(("leaf", name, pin))
                stack.pop()
                continue
            inputs = [p for p in pins if pin_direction(self.directions, master, p) == "input"]
            waiting = [pins[p] for p in inputs if pins[p] not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            code = compiled(functions, master, pin)
            values = {p: self.signatures[pins[p]] for p in inputs}
            self.signatures[current] = eval(code, {}, values) & MASK
            stack.pop()
        return self.signatures[net]


    def leaf_of(self, net):
        """The leaf that drives a net directly, or None for a gate."""
        driver = self.driver[net]
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        master, pins = self.instances[name]
        if master in TIES:
            return ("const", TIES[master])
        if self.is_leaf(master):
            return ("leaf", name, pin)
        return None

    def support(self, net, limit):
        """The leaves behind a net, or None when there are more than limit."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                stack.pop()
                continue
            master, pins = self.instances[self.driver[current][1]]
            inputs = [pins[p] for p in pins if pin_direction(self.directions, master, p) == "input"]
            waiting = [n for n in inputs if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            union = set()
            for n in inputs:
                if self.supports[n] is None:
                    union = None
                    break
                union |= self.supports[n]
            self.supports[current] = None if union is None or len(union) > limit else frozenset(union)
            stack.pop()
        return self.supports[net]

    def truth_table(self, net, functions, order):
        """The net's values over every combination of the leaves in order."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        leaves = {}
        for index, leaf in enumerate(order):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            leaves[leaf] = pattern
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                values[current] = (mask if leaf[1] else 0) if leaf[0] == "const" else leaves[leaf]
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [p for p in pins if pin_direction(self.directions, master, p) == "input"]
            waiting = [pins[p] for p in inputs if pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[current] = eval(compiled(functions, master, pin), {}, {p: values[pins[p]] for p in inputs}) & mask
            stack.pop()
        return values[net]


# A gate with few leaves behind it is taken from the layout when its full truth table over those leaves equals the
# new gate's, which is a proof. Buffer trees of resets and enables are matched so, even where synthesis gave them
# another structure.
SMALL_SUPPORT = 10
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
COMPILED = {}


def random_bits(item):
    seed = hashlib.sha256(repr(item).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


def compiled(functions, master, pin):
    if (master, pin) not in COMPILED:
        if pin not in functions.get(master, {}):
            sys.exit(f"eco_cones: no function for {master}/{pin}")
        COMPILED[master, pin] = compile_function(functions[master][pin])
    return COMPILED[master, pin]


class Table:
    def __init__(self):
        self.ids = {}

    def intern(self, item):
        return self.ids.setdefault(item, len(self.ids))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="synthesized netlist of the layout's release")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files for pin directions")
    parser.add_argument("--scan-flops", required=True, help="plain and scan flop masters, in pairs")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--inserted", action="append", default=[],
                        help="outputs that only the layout drives (scan), by prefix")
    parser.add_argument("--tcl", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True, help="summary of the change")
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    scan_twin = dict(zip(args.scan_flops.split()[0::2], args.scan_flops.split()[1::2]))
    table = Table()
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # Gates of the old netlist by function, so that the new cones reuse what already exists in the layout.
    # Buffers are passed through, so only the gate behind them is offered.
    existing = {}
    small = {}
    for name, (master, pins) in old.instances.items():
        if master.startswith(BUFFER_PREFIXES) or master in TIES or old.is_leaf(master):
            continue
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "output":
                existing.setdefault(old.key(net, table), ("pin", name, pin))
                leaves = old.support(net, SMALL_SUPPORT)
                if leaves:
                    small.setdefault((leaves, old.signature(net, functions)), []).append((name, pin, net))

    # register and memory inputs, and output ports, whose function changed
    changed = []
    added_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_leaf(master):
            continue
        before = old.instances.get(name)
        if before is None:
            if not master.startswith(("sg13g2_dfrbp",)):
                sys.exit(f"eco_cones: new instance {name} ({master}) is not a plain register")
            added_registers.append(name)
            continue
        for pin, net in sorted(pins.items()):
            if pin_direction(directions, master, pin) != "input":
                continue
            # The clock tree, the copies of the inferred clock gates and their test enable, which the scan step
            # joins to scan_mode, are the layout's own, and the final proof of equality covers them.
            if pin in CLOCK_PINS.get(master, ()) or (master.startswith(CLOCK_GATE_PREFIXES) and pin == "SCE"):
                continue
            old_net = before[1].get(pin)
            if old_net is None or old.signature(old_net, functions) != new.signature(net, functions):
                changed.append((name, pin, net))
    # The layout's spare cells and its copies of inferred clock gates have no counterpart in a synthesized netlist.
    removed_registers = sorted(n for n, (m, _) in old.instances.items() if old.is_leaf(m) and n not in new.instances
                               and not n.startswith(SPARE_PREFIX)
                               and not (m.startswith(CLOCK_GATE_PREFIXES)
                                        and re.sub(r"_copy\d+$", "", n) in new.instances))
    if removed_registers:
        sys.exit(f"eco_cones: registers removed: {' '.join(removed_registers[:10])}")
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and not port.startswith(tuple(args.inserted)):
            if old.signature(port, functions) != new.signature(port, functions):
                sys.exit(f"eco_cones: output port {port} changes its function, which this stage does not rebuild")

    # new gates, built from the loads back to existing nets
    cells = []
    built = {}
    counter = [0]

    def realize(net):
        """A reference to a net in the layout that carries the new netlist's net's function."""
        key = new.key(net, table)
        if key in existing:
            return existing[key]
        if key in built:
            return built[key]
        leaves = new.support(net, SMALL_SUPPORT)
        if leaves:
            order = sorted(leaves)
            for name, pin, old_net in small.get((leaves, new.signature(net, functions)), []):
                if old.truth_table(old_net, functions, order) == new.truth_table(net, functions, order):
                    built[key] = ("pin", name, pin)
                    return built[key]
        driver = new.driver[net]
        if driver[0] == "port":
            reference = ("port", driver[1])
            built[key] = reference
            return reference
        _, name, pin = driver
        master, pins = new.instances[name]
        if master in TIES:
            reference = ("const", TIES[master])
        elif new.is_leaf(master):
            if name in old.instances or name in added_registers:
                reference = ("pin", name, pin)
            else:
                sys.exit(f"eco_cones: leaf {name} is neither old nor a new register")
        elif master.startswith(BUFFER_PREFIXES):
            inputs = [p for p in pins if pin_direction(directions, master, p) == "input"]
            return realize(pins[inputs[0]])
        else:
            counter[0] += 1
            cell = f"{args.prefix}cell_{counter[0]}"
            output = f"{args.prefix}net_{counter[0]}"
            reference = ("net", output)
            built[key] = reference
            connections = [(pin, reference)]
            for input_pin in sorted(p for p in pins if pin_direction(directions, master, p) == "input"):
                connections.append((input_pin, realize(pins[input_pin])))
            cells.append((cell, master, connections))
            return reference
        built[key] = reference
        return reference

    rewire = []
    for name, pin, net in changed:
        rewire.append((name, pin, realize(net)))

    registers = []
    for name in added_registers:
        master, pins = new.instances[name]
        connections = []
        clock = None
        for pin, net in sorted(pins.items()):
            if pin_direction(directions, master, pin) == "input":
                if pin == "CLK":
                    clock = realize(net)
                else:
                    connections.append((pin, realize(net)))
        registers.append((name, scan_twin[master], clock, connections))
    def tcl_reference(reference):
        return "{" + " ".join("{" + str(part) + "}" for part in reference) + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the synthesized netlists\n")
        out.write("set eco_registers {\n")
        for name, master, clock, connections in registers:
            pins = " ".join(f"{{{pin}}} {tcl_reference(ref)}" for pin, ref in connections)
            out.write(f"    {{{{{name}}} {master} {tcl_reference(clock)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell, master, connections in cells:
            pins = " ".join(f"{{{pin}}} {tcl_reference(ref)}" for pin, ref in connections)
            out.write(f"    {{{cell} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for name, pin, reference in rewire:
            out.write(f"    {{{{{name}}} {pin} {tcl_reference(reference)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers added: {len(registers)}\n")
        for name, *_ in registers:
            out.write(f"  {name}\n")
        out.write(f"register inputs rebuilt: {len(rewire)}\n")
        for name, pin, _ in rewire:
            out.write(f"  {name}/{pin}\n")
        out.write(f"gates added: {len(cells)}\n")
        masters = {}
        for _, master, _ in cells:
            masters[master] = masters.get(master, 0) + 1
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
    print(f"eco_cones: {len(registers)} registers added, {len(rewire)} register inputs rebuilt, "
          f"{len(cells)} gates added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
