#!/usr/bin/env python3
"""Plan the release 1.3 change on the spare cells of a routed release 1.2 layout.

The change is drawn below as gates of the spare cell types. Their inputs are nets of the layout, found by their
function: random patterns of the registers, memories and ports behind them, and full truth tables where few leaves
lie behind a rare function. Each gate takes the free spare of its type nearest to the pins that it joins, and each
new register joins the nearest free-running clock leaf, core reset and scan chain link. The synthesized netlists of
the layout and of the changed RTL are compared as well, to list the register inputs that the change alters.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

LEAF_LIMIT = 20
FANOUT_LIMIT = 8
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
COUNTERS = ("cnt_symbols", "cnt_corrected", "cnt_late", "cnt_dropped", "cnt_realign")


def read_components(path):
    """Lower-left corner of every placed instance, in um."""
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 5:
                chains.append({"index": fields[0], "clock": fields[1], "length": int(fields[2]),
                               "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", ""),
                               "line": line.rstrip("\n")})
    return chains


class Layout:
    def __init__(self, netlist, directions, functions, places):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.places = places
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if cones.pin_direction(directions, master, pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def register(self, prefix):
        """The one register whose name is the prefix and a synthesis suffix."""
        found = [n for n in self.netlist.instances if n == prefix or n.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"metal_plan: {len(found)} registers named {prefix}")
        return found[0]

    def output_nets(self, name):
        master, pins = self.netlist.instances[name]
        return [net for pin, net in pins.items() if cones.pin_direction(self.directions, master, pin) == "output"]

    def evaluate(self, net, leaf_value):
        """A net's value as an integer bit vector, from the values that leaf_value gives each leaf."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.netlist.leaf_of(current)
            if leaf is not None:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [p for p in pins if cones.pin_direction(self.directions, master, p) == "input"]
            waiting = [pins[p] for p in inputs if pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            code = cones.compiled(self.functions, master, pin)
            values[current] = eval(code, {}, {p: values[pins[p]] for p in inputs})
            stack.pop()
        return values[net]

    def signature(self, net, fixed=None):
        fixed = fixed or {}

        def value(leaf):
            if leaf[0] == "const":
                return cones.MASK if leaf[1] else 0
            if leaf in fixed:
                return cones.MASK if fixed[leaf] else 0
            return cones.random_bits(leaf)
        return self.evaluate(net, value) & cones.MASK

    def table(self, net, order, fixed=None):
        """Truth table over the leaves in order, with the fixed leaves held."""
        fixed = fixed or {}
        size = 1 << len(order)
        mask = (1 << size) - 1
        patterns = {}
        for index, leaf in enumerate(order):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            patterns[leaf] = pattern

        def value(leaf):
            if leaf[0] == "const":
                return mask if leaf[1] else 0
            if leaf in fixed:
                return mask if fixed[leaf] else 0
            return patterns.get(leaf, 0)
        return self.evaluate(net, value) & mask, mask

    def smt_cone(self, net, fixed, prefix, lines, names):
        """Define the net's cone as SMT-LIB functions of its leaves; returns the net's term."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            leaf = self.netlist.leaf_of(current)
            if leaf is not None:
                if leaf[0] == "const":
                    names[current] = "true" if leaf[1] else "false"
                elif leaf in fixed:
                    names[current] = "true" if fixed[leaf] else "false"
                else:
                    symbol = "leaf_" + re.sub(r"\W", "_", "_".join(leaf[1:]))
                    if symbol not in lines["declared"]:
                        lines["declared"].add(symbol)
                        lines["text"].append(f"(declare-const {symbol} Bool)")
                    names[current] = symbol
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [p for p in pins if cones.pin_direction(self.directions, master, p) == "input"]
            waiting = [pins[p] for p in inputs if pins[p] not in names]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = f"{prefix}{len(names)}"
            term = smt_function(self.functions[master][pin], {p: names[pins[p]] for p in inputs})
            lines["text"].append(f"(define-fun {symbol} () Bool {term})")
            names[current] = symbol
            stack.pop()
        return names[net]

    def prove(self, net, fixed, candidate, inverted):
        """True when the candidate equals the net's cofactor, or its complement, for every leaf value."""
        lines = {"text": [], "declared": set()}
        target = self.smt_cone(net, fixed, "t", lines, {})
        other = self.smt_cone(candidate, {}, "c", lines, {})
        if inverted:
            other = f"(not {other})"
        lines["text"] += [f"(assert (not (= {target} {other})))", "(check-sat)"]
        result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines["text"]) + "\n",
                                capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"metal_plan: the solver gave no answer for {candidate}: {answer or result.stderr.strip()}")
        return answer == "unsat"

    def downstream(self, net, depth=16):
        """Register input pins that a net reaches through gates."""
        found = set()
        seen = {net}
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            for name, pin in self.loads.get(current, []):
                if self.netlist.is_leaf(self.master(name)):
                    found.add((name, pin))
                elif level < depth:
                    for out in self.output_nets(name):
                        if out not in seen:
                            seen.add(out)
                            stack.append((out, level + 1))
        return found


def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the input terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            term = expression()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def product():
        term = factor()
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            operator = take() if peek() in ("*", "^") else "*"
            other = factor()
            term = f"(and {term} {other})" if operator == "*" else f"(xor {term} {other})"
        return term

    def expression():
        term = product()
        while peek() == "+":
            take()
            term = f"(or {term} {product()})"
        return term
    return expression()


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final netlist of the release 1.2 layout")
    parser.add_argument("new", help="synthesized netlist of the release 1.3 RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the release 1.2 layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the release 1.2 layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--outline", required=True, help="outline name for the report")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--chains-out", required=True, help="scan chain report after the change")
    parser.add_argument("--report", required=True, help="cell plan")
    args = parser.parse_args()

    directions, functions = cones.read_liberty(args.lib)
    places = read_components(args.def_file)
    layout = Layout(cones.Netlist(args.layout, directions), directions, functions, places)
    new = cones.Netlist(args.new, directions)
    net_list = layout.netlist
    lines = []

    def say(text=""):
        lines.append(text)

    # synthesized difference
    # Registers of both netlists are matched by name and their inputs by value over the random patterns. The
    # registers that only the new netlist has are the new ones. Spares are left out of the layout's.
    say(f"Release 1.3 cell plan, {args.outline} outline")
    say()
    changed = []
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_leaf(master):
            continue
        before = net_list.instances.get(name)
        if before is None:
            added.append((name, master))
            continue
        for pin, net in sorted(pins.items()):
            if cones.pin_direction(directions, master, pin) != "input" or pin in ("SCD", "SCE"):
                continue
            old = before[1].get(pin)
            if old is None or net_list.signature(old, functions) != new.signature(net, functions):
                changed.append(f"{name}/{pin}")
    removed = [n for n, (m, _) in net_list.instances.items()
               if net_list.is_leaf(m) and n not in new.instances and not SPARE.match(n)]
    if removed:
        sys.exit(f"metal_plan: the new netlist lacks registers {removed[:5]}")
    say(f"Synthesized difference: {len(added)} new registers, {len(changed)} register inputs changed")
    for name, master in added:
        say(f"  new {name} ({master})")
    groups = {}
    for item in changed:
        key = re.sub(r"\[\d+\]", "[*]", item)
        groups[key] = groups.get(key, 0) + 1
    for key in sorted(groups):
        say(f"  changed {key} x{groups[key]}")
    say()

    # nets by function
    def leaf(register, pin="Q"):
        return ("leaf", layout.register(register), pin)

    def port(name):
        return ("port", name)

    def bits(item):
        return cones.random_bits(item)

    signatures = {}
    for net in net_list.driver:
        signatures.setdefault(net_list.signature(net, functions), []).append(net)
    support_caches = {}

    def support(net, limit):
        net_list.supports = support_caches.setdefault(limit, {})
        return net_list.support(net, limit)

    # A net that the change joins keeps room for two more pins under the fanout limit, where one such net exists.
    def roomy(net):
        return len(layout.loads.get(net, [])) <= FANOUT_LIMIT - 2

    def nearest(nets, point):
        return min([n for n in nets if roomy(n)] or nets,
                   key=lambda n: manhattan(driver_place(n), point) if point else 0)

    def driver_place(net):
        driver = net_list.driver[net]
        if driver[0] == "port":
            return (0.0, 0.0)
        return places[driver[1]]

    def by_signature(target, point=None):
        """(net, inverted) nearest the point among the layout's nets with this function or its complement."""
        equal = signatures.get(target, [])
        complement = signatures.get(~target & cones.MASK, [])
        if equal:
            return nearest(equal, point), False, len(equal) + len(complement)
        if complement:
            return nearest(complement, point), True, len(complement)
        return None, None, 0

    def by_table(net, fixed, point=None):
        """A layout net equal to a cofactor of another, or its complement, proved by truth table."""
        leaves = support(net, 64)
        order = sorted(s for s in leaves if s not in fixed) if leaves is not None else None
        if order is None or len(order) > LEAF_LIMIT:
            # too many leaves for a table: nets of the same random values that lie behind none of the held
            # leaves, each then proved by the solver
            target = layout.signature(net, fixed)
            candidates = [(n, False) for n in signatures.get(target, [])]
            candidates += [(n, True) for n in signatures.get(~target & cones.MASK, [])]
            held = set(fixed)
            for candidate, inverted in sorted(candidates, key=lambda c: (not roomy(c[0]), c[1],
                                                                          manhattan(driver_place(c[0]), point))):
                behind = support(candidate, 256)
                if behind is None or behind & held:
                    continue
                if layout.prove(net, fixed, candidate, inverted):
                    return candidate, inverted, "proved by the solver"
            return None, None, "no net"
        target, mask = layout.table(net, order, fixed)
        wanted = frozenset(order)
        hits = []
        for candidate in net_list.driver:
            if support(candidate, LEAF_LIMIT) != wanted:
                continue
            value, _ = layout.table(candidate, order)
            if value == target:
                hits.append((candidate, False))
            elif value == ~target & mask:
                hits.append((candidate, True))
        if not hits:
            return None, None, "no net"
        plain = [h for h in hits if not h[1] and roomy(h[0])] or [h for h in hits if roomy(h[0])] or hits
        best = min(plain, key=lambda h: manhattan(driver_place(h[0]), point) if point else 0)
        return best[0], best[1], f"truth table over {len(order)} leaves"

    found = {}
    inverters = []

    def record(label, net, inverted, how):
        if net is None:
            sys.exit(f"metal_plan: no net carries {label}")
        found[label] = (net, inverted)
        say(f"  {label:<22} {'~' if inverted else ''}{net}  ({how})")

    say("Nets that the change joins, found by function")
    clear_register = layout.register("u_axi_regs.cnt_clear")
    clear_net = layout.pins(clear_register)["Q"]
    record("cnt_clear", clear_net, False, "register output")

    # The event of each counter is its bit 0 input with the clear low and the count at zero.
    counter_point = mean(places[layout.register(f"u_sequencer.{c}[0]")] for c in COUNTERS)
    for counter in COUNTERS:
        register = layout.register(f"u_sequencer.{counter}[0]")
        fixed = {leaf("u_axi_regs.cnt_clear"): 0}
        for bit in range(16):
            fixed[leaf(f"u_sequencer.{counter}[{bit}]")] = 0
        net, inverted, how = by_table(layout.pins(register)["D"], fixed, places[register])
        record(f"event {counter}", net, inverted, how)

    address = {b: bits(port(f"axi_araddr[{b}]")) for b in range(2, 8)}

    def word(value):
        result = cones.MASK
        for b in range(6):
            result &= address[b + 2] if value >> b & 1 else ~address[b + 2] & cones.MASK
        return result

    read_start = bits(port("axi_arvalid")) & bits(leaf("u_axi_regs.read_ready"))
    read_point = places[layout.register("u_axi_regs.axi_rdata[0]")]
    net, inverted, count = by_signature(~read_start & cones.MASK, read_point)
    record("not read_start", net, inverted, "random patterns")
    net, inverted, count = by_signature(read_start & word(0), read_point)
    record("read of ID", net, inverted, "random patterns")
    net, inverted, count = by_signature(word(3), read_point)
    record("address of STATUS", net, inverted, "random patterns")

    sums = {}
    for part in "iq":
        top, middle, sign = (bits(leaf(f"u_tap_store.sum_{part}[{b}]")) for b in (25, 24, 23))
        sums[f"over {part}"] = ~top & (middle | sign) & cones.MASK
        sums[f"under {part}"] = top & ~(middle & sign) & cones.MASK
    sum_point = places[layout.register("u_tap_store.sum_valid")]
    for label, target in sums.items():
        net, inverted, count = by_signature(target, sum_point)
        record(label, net, inverted, "random patterns")
    record("sum_valid", layout.pins(layout.register("u_tap_store.sum_valid"))["Q"], False, "register output")
    say()

    def positive(label, inverted_ok=False):
        net, inverted = found[label]
        if inverted and not inverted_ok:
            return ("inv", label)
        return ("net", net)

    # the change in spare cells
    # Each entry: name, master, {pin: source}, and the register pins that its output drives. A source is a layout
    # net, another entry's output, or the group's own tie (the pin keeps its tie).
    gates = []

    def gate(name, master, inputs, drives=()):
        gates.append({"name": name, "master": master, "inputs": inputs, "drives": list(drives)})

    for counter in COUNTERS:
        net, inverted = found[f"event {counter}"]
        if inverted:
            gate(f"event_{counter}", "sg13g2_inv_1", {"A": ("net", net)})
    gate("clear_seen", "sg13g2_sdfrbpq_1", {"D": ("net", clear_net)})
    gate("clear_edge_raw", "sg13g2_mux2_1", {"A0": ("net", clear_net), "A1": ("tie",), "S": ("gate", "clear_seen")})
    gate("clear_edge", "sg13g2_buf_2", {"A": ("gate", "clear_edge_raw")})
    gate("clear_edge_n", "sg13g2_inv_1", {"A": ("gate", "clear_edge_raw")})
    for counter in COUNTERS:
        register = layout.register(f"u_sequencer.{counter}[0]")
        net, inverted = found[f"event {counter}"]
        event = ("gate", f"event_{counter}") if inverted else ("net", net)
        gate(f"first_{counter}", "sg13g2_mux2_1",
             {"A0": ("net", layout.pins(register)["D"]), "A1": event, "S": ("gate", "clear_edge")},
             [(register, "D")])
    over_i, over_q = found["over i"][0], found["over q"][0]
    under_i, under_q = found["under i"], found["under q"]
    if found["over i"][1] or found["over q"][1] or not under_i[1] or under_q[1]:
        sys.exit("metal_plan: the saturation nets have another polarity than the plan's gates take")
    gate("no_over", "sg13g2_nor2_1", {"A": ("net", over_i), "B": ("net", over_q)})
    gate("in_range_i", "sg13g2_nand2_1", {"A": ("gate", "no_over"), "B": ("net", under_i[0])})
    gate("no_clip_n", "sg13g2_o21ai_1",
         {"A1": ("gate", "in_range_i"), "A2": ("net", under_q[0]), "B1": ("net", found["sum_valid"][0])})
    gate("clipped_hold_n", "sg13g2_nand2_1", {"A": ("gate", "taps_clipped"), "B": ("gate", "clear_edge_n")})
    gate("clipped_next", "sg13g2_nand2_1", {"A": ("gate", "no_clip_n"), "B": ("gate", "clipped_hold_n")})
    gate("taps_clipped", "sg13g2_sdfrbpq_1", {"D": ("gate", "clipped_next")})
    read_id, inverted = found["read of ID"]
    if inverted:
        sys.exit("metal_plan: the read select of ID has another polarity than the plan takes")
    data0 = layout.register("u_axi_regs.axi_rdata[0]")
    gate("read_id", "sg13g2_mux2_1",
         {"A0": ("net", layout.pins(data0)["D"]), "A1": ("net", read_id), "S": ("net", read_id)}, [(data0, "D")])
    status, status_inverted = found["address of STATUS"]
    not_start, start_inverted = found["not read_start"]
    if status_inverted or start_inverted:
        sys.exit("metal_plan: the STATUS read nets have another polarity than the plan takes")
    data3 = layout.register("u_axi_regs.axi_rdata[3]")
    gate("status_clipped_n", "sg13g2_nand2_1", {"A": ("net", status), "B": ("gate", "taps_clipped")})
    gate("read_clipped", "sg13g2_nor2_1", {"A": ("gate", "status_clipped_n"), "B": ("net", not_start)})
    gate("read_status", "sg13g2_mux2_1",
         {"A0": ("net", layout.pins(data3)["D"]), "A1": ("gate", "read_clipped"), "S": ("gate", "read_clipped")},
         [(data3, "D")])

    # loads of the clear that count: each load whose every register lies in a counter moves to the clear edge,
    # through buffers that also feed other logic
    counter_prefix = tuple(f"u_sequencer.{c}[" for c in COUNTERS)
    moves = []

    def split(net, inverted=False):
        for name, pin in layout.loads.get(net, []):
            master = layout.master(name)
            if net_list.is_leaf(master):
                continue
            reached = set()
            for out in layout.output_nets(name):
                reached |= layout.downstream(out)
            counting = {r for r in reached if r[0].startswith(counter_prefix) and r[1] == "D"}
            if reached and counting == reached:
                moves.append((name, pin, inverted))
            elif counting and master.startswith(cones.BUFFER_PREFIXES):
                split(layout.output_nets(name)[0], inverted)
            elif counting and master.startswith("sg13g2_inv_"):
                split(layout.output_nets(name)[0], not inverted)
            elif counting:
                sys.exit(f"metal_plan: {name} mixes the clear of the counters with other logic")
    split(clear_net)
    # The clearing edge reaches its loads through buffers of seven loads at most, each load group by place.
    by_name = {g["name"]: g for g in gates}
    for name, pin, inverted in moves:
        if inverted:
            by_name["clear_edge_n"]["drives"].append((name, pin))
    edge_loads = [(places[name], ("pin", name, pin)) for name, pin, inverted in moves if not inverted]
    edge_loads += [(places[g["drives"][0][0]], ("select", g["name"])) for g in gates if g["name"].startswith("first_")]
    edge_loads.sort(key=lambda load: (load[0][0], load[0][1]))
    buffers = -(-len(edge_loads) // (FANOUT_LIMIT - 1))
    template = by_name.pop("clear_edge")
    gates.remove(template)
    for index in range(buffers):
        share = edge_loads[index * len(edge_loads) // buffers:(index + 1) * len(edge_loads) // buffers]
        name = f"clear_edge_{index}"
        buffer = {"name": name, "master": "sg13g2_buf_2", "inputs": {"A": ("gate", "clear_edge_raw")}, "drives": []}
        for _, load in share:
            if load[0] == "pin":
                buffer["drives"].append((load[1], load[2]))
            else:
                by_name[load[1]]["inputs"]["S"] = ("gate", name)
        gates.append(buffer)
        by_name[name] = buffer

    # free-running clock leaves with room for a register
    def clock_root(net):
        while True:
            driver = net_list.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver[1] if driver else None
            master, pins = net_list.instances[driver[1]]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and "A" in pins:
                net = pins["A"]
                continue
            return driver[1]

    leaves = {}
    for name, (master, pins) in net_list.instances.items():
        if master.startswith("sg13g2_sdfrbp") and "CLK" in pins and not SPARE.match(name):
            leaves.setdefault(pins["CLK"], []).append(name)
    free_leaves = {net: sinks for net, sinks in leaves.items() if clock_root(net) == "clk"}
    roomy_leaves = [n for n in free_leaves if len(layout.loads.get(n, [])) < FANOUT_LIMIT]
    leaf_centre = {n: mean(places[s] for s in free_leaves[n]) for n in roomy_leaves}

    def leaf_reach(point):
        return min(manhattan(leaf_centre[n], point) for n in roomy_leaves)

    # A layout net that the change would load past the fanout limit hands new pins and one or more of its own loads
    # to a spare buffer of its own.
    current = {}
    for g in gates:
        for name, pin in g["drives"]:
            current[(name, pin)] = layout.pins(name).get(pin)
    added = {}
    for g in gates:
        for pin, source in g["inputs"].items():
            if source[0] == "net":
                added[source[1]] = added.get(source[1], 0) + 1
    for net, count in sorted(added.items()):
        kept = [load for load in layout.loads.get(net, []) if load not in current]
        over = len(kept) + count - FANOUT_LIMIT
        if over <= 0:
            continue
        relief = f"relief_{len([g for g in gates if g['name'].startswith('relief_')])}"
        origin = driver_place(net)
        moved = sorted(kept, key=lambda load: manhattan(places[load[0]], origin))[:over + 1]
        gates.append({"name": relief, "master": "sg13g2_buf_2", "inputs": {"A": ("net", net)}, "drives": moved})
        for g in gates[:-1]:
            for pin, source in g["inputs"].items():
                if source == ("net", net):
                    g["inputs"][pin] = ("gate", relief)
        say(f"  {net} has {len(kept)} loads and would take {count} more: {relief} takes {len(moved)} of them")

    # spare choice
    spares = {}
    for name, (master, _) in net_list.instances.items():
        match = SPARE.match(name)
        if match:
            spares.setdefault(master, []).append(name)
    by_name = {g["name"]: g for g in gates}

    def pin_points(g):
        points = []
        for source in g["inputs"].values():
            if source[0] == "net":
                points.append(driver_place(source[1]))
            elif source[0] == "gate" and by_name[source[1]].get("spare"):
                points.append(places[by_name[source[1]]["spare"]])
        for name, _ in g["drives"]:
            points.append(places[name])
        for other in gates:
            if other is not g and other.get("spare") and any(s == ("gate", g["name"]) for s in
                                                               other["inputs"].values()):
                points.append(places[other["spare"]])
        return points

    used = set()
    for _ in range(3):
        used.clear()
        for g in gates:
            points = pin_points(g) or [counter_point]
            g["home"] = mean(points)
            free = [s for s in spares.get(g["master"], []) if s not in used]
            if not free:
                sys.exit(f"metal_plan: no free spare {g['master']}")
            # a register also counts the way to its clock leaf
            flop = g["master"] == "sg13g2_sdfrbpq_1"
            g["spare"] = min(free, key=lambda s: manhattan(places[s], g["home"]) + (leaf_reach(places[s]) if flop else 0))
            used.add(g["spare"])

    # core reset and scan links of the new registers
    core_flops = [n for n in net_list.instances
                  if n.startswith("u_sequencer.") and net_list.is_leaf(layout.master(n)) and "RESET_B" in layout.pins(n)]
    chains = read_chains(args.chains)
    clk_chains = [c for c in chains if c["clock"] == "clk"]
    firsts = {c["first"] for c in chains}

    def successor(name):
        """The next register of a chain, through buffers."""
        stack = [layout.pins(name)["Q"]]
        while stack:
            net = stack.pop()
            for load, pin in layout.loads.get(net, []):
                if pin == "SCD":
                    return load
                master, pins = layout.netlist.instances[load]
                inputs = [p for p in pins if cones.pin_direction(directions, master, p) == "input"]
                if not net_list.is_leaf(master) and len(inputs) == 1:
                    stack.extend(layout.output_nets(load))
        return None

    chain_of = {}
    for chain in chains:
        current = chain["first"]
        for _ in range(chain["length"]):
            chain_of[current] = chain["index"]
            if current == chain["last"]:
                break
            current = successor(current)
            if current is None:
                sys.exit(f"metal_plan: chain {chain['index']} breaks before {chain['last']}")

    edits = []
    lengths = {}
    taken_links = set()
    for g in gates:
        if g["master"] != "sg13g2_sdfrbpq_1":
            continue
        point = places[g["spare"]]
        leaf_net = min((n for n in roomy_leaves if len(layout.loads[n]) < FANOUT_LIMIT),
                       key=lambda n: manhattan(leaf_centre[n], point))
        layout.loads[leaf_net].append((g["spare"], "CLK"))
        roomy = [n for n in core_flops if len(layout.loads[layout.pins(n)["RESET_B"]]) < FANOUT_LIMIT]
        reset_owner = min(roomy or core_flops, key=lambda n: manhattan(places[n], point))
        reset_net = layout.pins(reset_owner)["RESET_B"]
        links = [n for n, c in chain_of.items() if c in {x["index"] for x in clk_chains}
                 and n not in firsts and n not in taken_links
                 and len(layout.loads[layout.pins(n)["SCE"]]) < FANOUT_LIMIT]

        def cost(name):
            scan_net = layout.pins(name)["SCD"]
            return manhattan(driver_place(scan_net), point) + manhattan(point, places[name]) - manhattan(
                driver_place(scan_net), places[name])
        after = min(links, key=cost)
        taken_links.add(after)
        enable_net = layout.pins(after)["SCE"]
        layout.loads[enable_net].append((g["spare"], "SCE"))
        layout.loads[reset_net].append((g["spare"], "RESET_B"))
        g.update(clock=leaf_net, reset=reset_net, reset_owner=reset_owner, link=after,
                 scan_data=layout.pins(after)["SCD"], scan_enable=enable_net, chain=chain_of[after])
        lengths[chain_of[after]] = lengths.get(chain_of[after], 0) + 1

    # edits
    def output_pin(master):
        return {"sg13g2_sdfrbpq_1": "Q", "sg13g2_mux2_1": "X", "sg13g2_buf_2": "X"}.get(master, "Y")

    net_name = {g["name"]: f"metal_{g['name']}" for g in gates}
    for g in gates:
        edits.append(("net", net_name[g["name"]]))
    for g in gates:
        edits.append(("pin", g["spare"], output_pin(g["master"]), net_name[g["name"]]))
        for pin, source in sorted(g["inputs"].items()):
            if source[0] == "net":
                edits.append(("pin", g["spare"], pin, source[1]))
            elif source[0] == "gate":
                edits.append(("pin", g["spare"], pin, net_name[source[1]]))
        for name, pin in g["drives"]:
            edits.append(("pin", name, pin, net_name[g["name"]]))
        if g["master"] == "sg13g2_sdfrbpq_1":
            edits.append(("pin", g["spare"], "CLK", g["clock"]))
            edits.append(("pin", g["spare"], "RESET_B", g["reset"]))
            edits.append(("pin", g["spare"], "SCE", g["scan_enable"]))
            edits.append(("pin", g["spare"], "SCD", g["scan_data"]))
            edits.append(("pin", g["link"], "SCD", net_name[g["name"]]))

    # Every pin that the edits join or leave, for the wire lengths and the rerouted nets.
    pins_of = {}
    for name, (master, pins) in net_list.instances.items():
        for pin, net in pins.items():
            pins_of.setdefault(net, set()).add((name, pin))
    touched = set()
    for edit in edits:
        if edit[0] != "pin":
            continue
        _, name, pin, net = edit
        old = layout.pins(name).get(pin)
        if old is not None:
            pins_of[old].discard((name, pin))
            touched.add(old)
        pins_of.setdefault(net, set()).add((name, pin))
        touched.add(net)

    # every changed net within the fanout limit
    def is_input(name, pin):
        return cones.pin_direction(directions, layout.master(name), pin) == "input"
    for net in touched:
        fanout = sum(1 for name, pin in pins_of.get(net, ()) if is_input(name, pin))
        if fanout > FANOUT_LIMIT:
            sys.exit(f"metal_plan: {net} would drive {fanout} pins, over the limit of {FANOUT_LIMIT}")

    def length(net):
        points = [places[n] for n, _ in pins_of.get(net, ()) if n in places]
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # report
    say("Gates and registers in spare cells")
    say(f"  {'function':<18} {'type':<18} {'spare':<26} {'pins joined':>11} {'to home um':>10}")
    for g in gates:
        say(f"  {g['name']:<18} {g['master']:<18} {g['spare']:<26} {len(pin_points(g)):>11} "
            f"{manhattan(places[g['spare']], g['home']):>10.0f}")
    say()
    say("New registers")
    for g in gates:
        if g["master"] == "sg13g2_sdfrbpq_1":
            say(f"  {g['name']} in {g['spare']}: clock leaf {g['clock']}, reset {g['reset']} "
                f"(as {g['reset_owner']}), scan enable {g['scan_enable']}, chain {g['chain']} before {g['link']}")
    say()
    say("Function pins moved")
    for g in gates:
        for name, pin in g["drives"]:
            say(f"  {name}/{pin} -> {net_name[g['name']]}")
    say()
    groups_used = sorted({SPARE.match(g["spare"]).group(1) for g in gates})
    say(f"Spares used: {len(gates)} in groups {', '.join(groups_used)}")
    say(f"Nets changed: {len(touched)}, of which {len(gates)} new")
    say()
    say("Expected wire lengths (half perimeter of the pins, um)")
    for net in sorted(touched, key=lambda n: -length(n)):
        say(f"  {net:<34} {length(net):8.0f} um  {len(pins_of.get(net, ()))} pins")
    say(f"  total {sum(length(n) for n in touched):.0f} um")
    say()
    say("Scan chains")
    for chain in chains:
        if chain["index"] in lengths:
            say(f"  chain {chain['index']} ({chain['clock']}): {chain['length']} -> "
                f"{chain['length'] + lengths[chain['index']]}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/metal_plan.py from the release 1.2 layout's netlist\n")
        out.write("set metal_spares {\n")
        for g in gates:
            out.write(f"    {g['spare']}\n")
        out.write("}\n")
        out.write("set metal_edits {\n")
        for edit in edits:
            out.write("    {" + " ".join("{" + part + "}" for part in edit) + "}\n")
        out.write("}\n")
        out.write("set metal_touched {\n")
        for net in sorted(touched):
            out.write("    {" + net + "}\n")
        out.write("}\n")
    with open(args.chains_out, "w") as out:
        for chain in chains:
            line = chain["line"]
            if chain["index"] in lengths:
                line = re.sub(r"^(\S+ \S+ )\d+", lambda m: m.group(1) + str(chain["length"] + lengths[chain["index"]]),
                              line)
            out.write(line + "\n")
    print(f"metal_plan: {len(gates)} spares in groups {', '.join(groups_used)}, {len(touched)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
