#!/usr/bin/env python3
"""Hold cells of a routed layout by the leaf tree of the register that they feed, or by the memory and its port.

A hold cell is followed through its loads, and through further hold cells, to the data or scan input of a
register or to an input of a memory. The register's clock is followed up through the tree builder's buffers and the
inferred gates to the leaf buffer of its trunk, whose name the clock report uses too.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEAF = re.compile(r"_(leaf|memory)_[01]{3}[0-9]*$")
DATA_PINS = {"D", "SCD"}


def read_nets(path):
    text = Path(path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"\n\s*- (\S+) (\S+)", components)}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins_of_net = {}
    net_of_pin = {}
    for entry in nets.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+ ROUTED")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if inst != "PIN"]
        pins_of_net[name[1]] = pins
        for pin in pins:
            net_of_pin[pin] = name[1]
    return masters, pins_of_net, net_of_pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    arguments = parser.parse_args()
    masters, pins_of_net, net_of_pin = read_nets(arguments.def_path)
    if not pins_of_net:
        sys.exit(f"{arguments.def_path}: no nets")

    def is_output(inst, pin):
        return pin in ("X", "Y", "Q", "GCLK")

    def driver(net):
        for inst, pin in pins_of_net.get(net, []):
            if is_output(inst, pin):
                return inst
        return None

    def tree_of(register):
        inst = driver(net_of_pin.get((register, "CLK")))
        while inst is not None:
            if not inst.startswith("clkbuf_") and LEAF.search(inst):
                return inst
            master = masters.get(inst, "")
            if master.startswith("sg13g2_slgcp"):
                inst = driver(net_of_pin.get((inst, "CLK")))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
                inst = driver(net_of_pin.get((inst, "A")))
            else:
                return "root"
        return "root"

    holds = [inst for inst in masters if re.match(r"hold\d", inst)]
    per_tree = Counter()
    registers_per_tree = Counter()
    for inst, master in masters.items():
        if re.match(r"sg13g2_s?dfrbp", master) and (inst, "CLK") in net_of_pin:
            registers_per_tree[tree_of(inst)] += 1
    unplaced = 0
    for hold in holds:
        registers = set()
        queue = [hold]
        seen = set()
        while queue:
            cell = queue.pop()
            if cell in seen:
                continue
            seen.add(cell)
            output = next((net_of_pin[(cell, pin)] for pin in ("X", "Y") if (cell, pin) in net_of_pin), None)
            for load, pin in pins_of_net.get(output, []):
                if load == cell:
                    continue
                if masters.get(load, "").startswith("RM_"):
                    port = "test port" if pin.startswith("A_BIST_") else "functional port"
                    registers.add(f"memory {load.split('.')[0]} {port}")
                elif pin in DATA_PINS:
                    registers.add(load)
                elif re.match(r"hold\d", load):
                    queue.append(load)
        if not registers:
            unplaced += 1
            continue
        for register in registers:
            tree = register if register.startswith("memory ") else tree_of(register)
            per_tree[tree] += 1 / len(registers)
    print(f"{'leaf tree':36s} {'registers':>9s} {'hold cells':>10s}")
    for tree, count in sorted(per_tree.items(), key=lambda item: -item[1]):
        print(f"{tree:36s} {registers_per_tree[tree]:9d} {count:10.1f}")
    classes = Counter()
    for tree, count in per_tree.items():
        kind = tree.rsplit(" ", 2)[-2:] if tree.startswith("memory ") else ["registers"]
        classes[" ".join(kind)] += count
    print(f"hold cells: {len(holds)}, {unplaced} reaching no register or memory input; by class: "
          + ", ".join(f"{name} {count:.1f}" for name, count in sorted(classes.items())))


if __name__ == "__main__":
    main()
