#!/usr/bin/env python3
import argparse
import re
import sys

TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Die box and {port: (use, [(layer, x1, y1, x2, y2)])} in DEF units, shapes placed on the die."""
    die = None
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS"):
                break
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")

    for entry in " ".join(text).split(" ;"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            x0, y0, orient = int(place[1]), int(place[2]), place[3]
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                a = TRANSFORMS[orient](int(box[0]), int(box[1]))
                b = TRANSFORMS[orient](int(box[2]), int(box[3]))
                shapes.append((layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]),
                               x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
        pins[name[1]] = (use[1] if use else "SIGNAL", shapes)
    return die, pins


PLACE_PIN = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location "
                       r"(?:\[list (\S+) \[expr \{\$die_top - (\S+)\}\]\]|\{(\S+) (\S+)\}) -pin_size \{(\S+) (\S+)\}$")


def read_pin_file(path):
    """{edge: [(name, layer, place, size)]} from a pin placement file, the place of north, east and west pins as
    x and depth below the north edge, and of south pins as x and y."""
    edges = {}
    edge = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if line in ("# north", "# east", "# west", "# south"):
                edge = line[2:]
                edges[edge] = []
            elif line.startswith("place_pin"):
                match = PLACE_PIN.match(line)
                if not match or edge is None:
                    sys.exit(f"{path}:{number}: unparsed pin line: {line}")
                name, layer, x, depth, south_x, south_y, width, height = match.groups()
                if (edge == "south") != (south_x is not None):
                    sys.exit(f"{path}:{number}: {name} is placed in the wrong form for the {edge} edge")
                place = (south_x, south_y) if edge == "south" else (x, depth)
                edges[edge].append((name, layer, place, (width, height)))
            elif line and not line.startswith("#") and not line.startswith("set die_top"):
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not edges:
        sys.exit(f"{path}: no pins")
    return edges


def compare_pin_files(base_path, path):
    base = read_pin_file(base_path)
    reduced = read_pin_file(path)
    failures = []
    fixed = 0
    for edge in ("north", "east", "west"):
        base_pins = {entry[0]: entry[1:] for entry in base.get(edge, [])}
        pins = {entry[0]: entry[1:] for entry in reduced.get(edge, [])}
        if set(base_pins) != set(pins):
            failures.append(f"{edge} pins differ: {sorted(set(base_pins) ^ set(pins))[:5]}")
        for name in sorted(set(base_pins) & set(pins)):
            if base_pins[name] != pins[name]:
                failures.append(f"{name} ({edge}) is {pins[name]} against {base_pins[name]} in the base")
            else:
                fixed += 1
    base_order = [entry[0] for entry in sorted(base.get("south", []), key=lambda entry: float(entry[2][0]))]
    order = [entry[0] for entry in sorted(reduced.get("south", []), key=lambda entry: float(entry[2][0]))]
    if base_order != order:
        failures.append(f"south pins out of order: {len(base_order)} in the base, {len(order)} here")
    base_layers = {entry[0]: entry[1] for entry in base.get("south", [])}
    for name, layer, _, _ in reduced.get("south", []):
        if base_layers.get(name, layer) != layer:
            failures.append(f"{name} (south) changed layer to {layer}")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    words = (f"{fixed} north, east and west pins of {path} at the layer and depth below the north edge of "
             f"{base_path}, {len(order)} south pins {'in the same order' if base_order == order else 'out of order'}")
    print(f"pins: {'FAIL' if failures else 'PASS'}, {words}")
    return 1 if failures else 0


def along_edge(edge, place):
    """Position along an edge, west to east on the north and south edges and north to south on the others."""
    return float(place[0]) if edge in ("north", "south") else float(place[1])


def pin_sides(path):
    """{edge: [(name, layer, size, position along the edge)]} from a pin placement file or a DEF."""
    if path.endswith(".tcl"):
        return {edge: [(name.strip("{}"), layer, size, along_edge(edge, place)) for name, layer, place, size in entries]
                for edge, entries in read_pin_file(path).items()}
    die, pins = read_pins(path)
    found = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        edge, along = edge_of(die, shapes)
        layer = shapes[0][0]
        size = (f"{(shapes[0][3] - shapes[0][1]) / 1000:.3f}", f"{(shapes[0][4] - shapes[0][2]) / 1000:.3f}")
        depth = die[3] - along if edge in ("east", "west") else along
        found.setdefault(edge, []).append((name, layer, size, depth))
    return found


def compare_pin_order(base_path, path):
    """Every port on the same edge as in the base, in the same order along it, with the same layer and size."""
    sides = [pin_sides(base_path), pin_sides(path)]
    base, other = sides
    failures = []
    count = 0
    for edge in ("north", "east", "south", "west"):
        base_pins = sorted(base.get(edge, []), key=lambda entry: entry[3])
        pins = sorted(other.get(edge, []), key=lambda entry: entry[3])
        base_names = [entry[0] for entry in base_pins]
        names = [entry[0] for entry in pins]
        if set(base_names) != set(names):
            failures.append(f"{edge} ports differ: {sorted(set(base_names) ^ set(names))[:5]}")
        elif base_names != names:
            first = next(index for index, (a, b) in enumerate(zip(base_names, names)) if a != b)
            failures.append(f"{edge} order differs at position {first}: {base_names[first]} became {names[first]}")
        shapes = {entry[0]: entry[1:3] for entry in base_pins}
        for name, layer, size, _ in pins:
            if name in shapes and shapes[name] != (layer, size):
                failures.append(f"{name} ({edge}) is {layer} {size} against {shapes[name]} in the base")
        count += len(pins)
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    words = f"{count} pins of {path} on the edges of {base_path}, in its order, layers and sizes"
    print(f"pins: {'FAIL' if failures else 'PASS'}, {words}" if not failures else f"pins: FAIL, {len(failures)} faults")
    return 1 if failures else 0


def edge_of(die, shapes):
    x = sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes))
    y = sum(shape[2] + shape[4] for shape in shapes) / (2 * len(shapes))
    return min((x - die[0], "west", y), (die[2] - x, "east", y), (y - die[1], "south", x), (die[3] - y, "north", x))[1:]


def from_north_west(die, shapes):
    return sorted((layer, x1 - die[0], y1 - die[3], x2 - die[0], y2 - die[3]) for layer, x1, y1, x2, y2 in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF or pin placement file of the base outline")
    parser.add_argument("reduced", help="DEF or pin placement file of the reduced outline")
    parser.add_argument("--order", action="store_true",
                        help="compare only the edge, order, layer and size of every pin, for an outline of its own")
    arguments = parser.parse_args()
    if arguments.order:
        return compare_pin_order(arguments.base, arguments.reduced)
    if arguments.base.endswith(".tcl") and arguments.reduced.endswith(".tcl"):
        return compare_pin_files(arguments.base, arguments.reduced)

    base_die, base_pins = read_pins(arguments.base)
    die, pins = read_pins(arguments.reduced)
    failures = []

    if set(base_pins) != set(pins):
        failures.append(f"ports differ: {sorted(set(base_pins) ^ set(pins))[:5]}")

    # signal pins
    fixed = 0
    south = {"base": [], "reduced": []}
    for name in sorted(set(base_pins) & set(pins)):
        use, shapes = pins[name]
        base_use, base_shapes = base_pins[name]
        if use in ("POWER", "GROUND") or not shapes or not base_shapes:
            continue
        edge, along = edge_of(die, shapes)
        base_edge, base_along = edge_of(base_die, base_shapes)
        if edge != base_edge:
            failures.append(f"{name} moved from the {base_edge} to the {edge} edge")
        elif edge == "south":
            south["base"].append((base_along, name))
            south["reduced"].append((along, name))
        elif from_north_west(die, shapes) != from_north_west(base_die, base_shapes):
            failures.append(f"{name} ({edge}) moved: {from_north_west(base_die, base_shapes)[0]} "
                            f"to {from_north_west(die, shapes)[0]} from the north-west corner")
        else:
            fixed += 1
    base_order = [name for _, name in sorted(south["base"])]
    order = [name for _, name in sorted(south["reduced"])]
    if base_order != order:
        first = next(index for index, (a, b) in enumerate(zip(base_order, order)) if a != b)
        failures.append(f"south order differs at position {first}: {base_order[first]} became {order[first]}")
    same_x = sum(a == b for a, b in zip(sorted(south["base"]), sorted(south["reduced"])))
    ordered = "in the same order" if base_order == order else "out of order"

    # The supply straps run the full height, so only their place across the die is compared.
    for name in ("VDD", "VSS"):
        if name in pins and name in base_pins:
            spans = sorted({(layer, x1, x2) for layer, x1, _, x2, _ in pins[name][1]})
            base_spans = sorted({(layer, x1, x2) for layer, x1, _, x2, _ in base_pins[name][1]})
            if spans != base_spans:
                failures.append(f"{name} straps moved across the die ({len(base_spans)} were, {len(spans)} are)")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    words = (f"{fixed} north, east and west pins at the same place and layer from the north-west corner, "
             f"{len(order)} south pins {ordered} ({same_x} at the same x), "
             f"die {(die[2] - die[0]) / 1000:.2f} by {(die[3] - die[1]) / 1000:.2f} um against "
             f"{(base_die[2] - base_die[0]) / 1000:.2f} by {(base_die[3] - base_die[1]) / 1000:.2f} um")
    print(f"pins: {'FAIL' if failures else 'PASS'}, {words}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
