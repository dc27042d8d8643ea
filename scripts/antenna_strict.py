#!/usr/bin/env python3
"""Stricter copy of the PDK's KLayout antenna deck, with a test layout and a report checker.

The PDK's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) holds a gate to the limit with protection diode
(Ant.e, Ant.f) whenever a diode is anywhere on the finished net, even where only a higher metal joins the two.
While a lower layer is etched that diode is not yet connected, so here a gate gets diode credit at a layer only
where the diode is joined at that layer. The ratios and the limits stay the PDK's. The copy is made at run time
in a folder outside the repository, and EDITS below lists every line that it changes.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
REPOSITORY = Path(__file__).resolve().parents[1]

# Each edit is (old text, new text, count). A count that does not match stops the script, so that a new release
# of the PDK's deck is read again before it is used.
EDITS = [
    # The deck reads its rule values from beside itself. Point it at the PDK's folder, as the copy lives elsewhere.
    (
        "script_dir = File.expand_path(File.dirname(__FILE__))",
        "script_dir = '{kit}'",
        1,
    ),
    # Each layer's ratio is taken on the nets as joined up to that layer. Take the diode on the same nets and keep
    # it per layer (d_m1_ratio, d_v1_ratio and so on), with the deck's own diode area threshold of 0.16 um2.
    (
        "{ var => eval(layer.to_s) },",
        "{ var => eval(layer.to_s), 'd' => diode },",
        1,
    ),
    (
        "\"put('#{ratio_name}', area(#{var}) / area)\"",
        "\"put('#{ratio_name}', area(#{var}) / area); put('d_#{ratio_name}', area(d) > 0.16 ? 1 : 0)\"",
        1,
    ),
    # Ant.b/e and Ant.d/f choose their limit by the diode of the layer being checked (step[:add], or m1_ratio for
    # Metal1) in place of the diode of the finished net (has_diode), which is still computed but no longer read.
    (
        "value('has_diode') == ",
        "value('d_#{step[:add] || ratio}') == ",
        4,
    ),
]

# every rule of the deck, so that a report cut short is not taken for a clean one
RULES = (
    ["Ant.a", "Ant.c"]
    + [f"Ant.{kind}_{name}" for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
       for kind in "be"]
    + [f"Ant.{kind}_{name}" for name in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2") for kind in "df"]
    + ["Ant.g", "Ant.h", "Ant.i"]
)


def outside_repository(folder):
    if folder.resolve().is_relative_to(REPOSITORY):
        sys.exit(f"error: {folder} is inside the repository; give a build folder")
    folder.mkdir(parents=True, exist_ok=True)


def write_deck(folder, scale=None):
    source = KIT_DECKS / "antenna.drc"
    text = source.read_text()
    edits = list(EDITS)
    if scale is not None:
        edits += [(f"drc_rules['Ant_{rule}'].to_f", f"drc_rules['Ant_{rule}'].to_f * {scale}", 1) for rule in "bdef"]
    for old, new, expected in edits:
        found = text.count(old)
        if found != expected:
            sys.exit(f"error: {source}: '{old}' found {found} times, expected {expected}")
        text = text.replace(old, new.replace("{kit}", str(KIT_DECKS)))
    outside_repository(folder)
    deck = folder / ("antenna_strict.drc" if scale is None else "antenna_probe.drc")
    deck.write_text(text)
    print(deck)


def write_fault(folder):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("deliberate_test_bug")
    layers = {name: layout.layer(number, 0) for name, number in
              [("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("metal2", 10), ("via1", 19)]}

    def box(name, left, bottom, right, top_edge):
        top.shapes(layers[name]).insert(db.DBox(left, bottom, right, top_edge))

    def label(text, x, y):
        top.shapes(layout.layer(63, 0)).insert(db.DText(text, x, y))

    # gate of 0.5 um2 with 150 um2 of Metal1, ratio 300
    def gate_with_wire(x):
        box("activ", x, 0, x + 1, 1)
        box("gatpoly", x + 0.25, -0.5, x + 0.75, 3)
        box("cont", x + 0.42, 2.6, x + 0.58, 2.76)
        box("metal1", x + 0.25, 2.4, x + 0.75, 302.4)

    # n+ active of 1 um2 up to Via1
    def diode(x, y):
        box("activ", x, y, x + 1, y + 1)
        box("cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
        box("metal1", x + 0.2, y + 0.2, x + 0.8, y + 0.8)
        box("via1", x + 0.405, y + 0.405, x + 0.595, y + 0.595)

    # diode joined on Metal2: passes the PDK's deck, fails Ant.b_Metal1 here
    gate_with_wire(0)
    diode(4, 300)
    box("via1", 0.405, 301.905, 0.595, 302.095)
    box("metal2", 0.25, 301.75, 4.8, 302.25)
    box("metal2", 4.3, 300.2, 4.8, 302.25)
    label("diode_on_metal2", 0.5, 1)

    # no diode at all: fails both decks at every metal
    gate_with_wire(20)
    label("no_diode", 20.5, 1)

    # diode joined on Metal1: passes both decks
    gate_with_wire(40)
    diode(44, 300)
    box("metal1", 40.25, 300.2, 44.8, 300.8)
    label("diode_on_metal1", 40.5, 1)

    outside_repository(folder)
    path = folder / "antenna_deliberate_test_bug.gds"
    layout.write(str(path))
    print(path)


# the cumulative ratio that each rule compares with its limit
RATIO_OF_RULE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


class Marker:
    def __init__(self, rule, cell, box, properties, in_cell):
        self.rule = rule
        self.cell = cell
        self.box = box
        self.in_cell = in_cell
        layer = rule.split("_", 1)[1] if "_" in rule else None
        self.ratio = properties.get(RATIO_OF_RULE.get(layer))

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def transform(text, x, y):
    """Apply a report's cell reference, such as 'm0 *1 855.78,331.2', to a point."""
    rotation, magnification, displacement = text.split()
    angle = int(rotation[1:])
    dx, dy = (float(number) for number in displacement.split(","))
    x, y = x * float(magnification[1:]), y * float(magnification[1:])
    if rotation[0] == "m":
        # mirror at the line through the origin at half the angle
        x, y = {0: (x, -y), 45: (y, x), 90: (-x, y), 135: (-y, -x)}[angle]
    else:
        x, y = {0: (x, y), 90: (-y, x), 180: (-x, -y), 270: (y, -x)}[angle]
    return x + dx, y + dy


def read_report(path):
    """Return the markers, in the top cell's coordinates, and the set of rules that the report names."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a KLayout report database")
    categories = {item.findtext("name") for item in root.iter("category")}
    top = root.findtext("top-cell")
    references = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name:
            references[name] = [(ref.findtext("parent"), ref.findtext("trans")) for ref in cell.iter("ref")]

    def placements(cell):
        if cell == top:
            return [[]]
        return [[trans] + chain for parent, trans in references.get(cell, []) for chain in placements(parent)]

    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or top
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if re.match(r"(polygon|box|edge|edge-pair|path):", value)]
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                properties[match[1]] = float(match[2])
        if not shapes:
            raise ValueError(f"{path}: a marker of {rule} has no shape")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", shapes[0].split(":", 1)[1])]
        chains = placements(cell)
        if not chains:
            raise ValueError(f"{path}: cell {cell} of a marker is not placed in {top}")
        for chain in chains:
            points = list(zip(numbers[0::2], numbers[1::2]))
            for trans in chain:
                points = [transform(trans, x, y) for x, y in points]
            xs, ys = [x for x, _ in points], [y for _, y in points]
            markers.append(Marker(rule, cell, (min(xs), min(ys), max(xs), max(ys)), properties, cell != top))
    return markers, categories


def kit_file(kind, name):
    for folder in (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2",
                   KIT_DECKS.parents[4] / "libs.ref/sg13g2_sram"):
        if (folder / kind / name).exists():
            return folder / kind / name
    raise FileNotFoundError(f"no {kind} view {name}")


class Placement:
    """Instances and nets of a routed DEF, to name the pin under a gate."""

    def __init__(self, def_path):
        text = Path(def_path).read_text()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        self.instances = []
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
            name, master, x, y, orient = match.groups()
            self.instances.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
        self.sizes = {}
        masters = {master for _, master, _, _, _ in self.instances}
        lefs = [kit_file("lef", "sg13g2_stdcell.lef")]
        lefs += [kit_file("lef", f"{master}.lef") for master in masters if master.startswith("RM_")]
        for lef in lefs:
            for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
                self.sizes[match[1]] = (float(match[2]), float(match[3]))
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
        self.nets = {}
        for statement in nets.split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if match:
                head = statement.split("+", 1)[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    self.nets[(instance.replace("\\", ""), pin)] = match[1].replace("\\", "")
        self.pin_maps = {}

        # instances in bins of 20 um
        self.bins = {}
        for instance in self.instances:
            _, master, left, bottom, orient = instance
            width, height = self.sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for column in range(int(left // 20), int((left + width) // 20) + 1):
                for row in range(int(bottom // 20), int((bottom + height) // 20) + 1):
                    self.bins.setdefault((column, row), []).append(instance)

    def instance_at(self, x, y):
        for name, master, left, bottom, orient in self.bins.get((int(x // 20), int(y // 20)), []):
            width, height = self.sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if left <= x <= left + width and bottom <= y <= bottom + height:
                local_x = {"N": x - left, "FS": x - left, "S": left + width - x, "FN": left + width - x}[orient]
                local_y = {"N": y - bottom, "FN": y - bottom,
                           "S": bottom + height - y, "FS": bottom + height - y}[orient]
                return name, master, local_x, local_y
        return None

    def pin_at(self, master, x, y):
        """Name the pin whose net holds the gate at (x, y) of the master's own layout, or None for an inner net."""
        import klayout.db as db

        if master not in self.pin_maps:
            gds = kit_file("gds", "sg13g2_stdcell.gds" if master.startswith("sg13g2_") else f"{master}.gds")
            layout = db.Layout()
            layout.read(str(gds))
            cell = layout.cell(master)
            extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
            shapes = {name: extractor.make_layer(layout.layer(number, 0), name) for name, number in
                      [("gatpoly", 5), ("cont", 6), ("metal1", 8), ("via1", 19), ("metal2", 10), ("via2", 29),
                       ("metal3", 30), ("via3", 49), ("metal4", 50)]}
            chain = list(shapes.values())
            for lower, upper in zip(chain, chain[1:]):
                extractor.connect(lower, upper)
            for layer in chain:
                extractor.connect(layer)
            # pin labels of the master's own top cell only, as the memories label inner nets too
            for metal, number in [("metal1", 8), ("metal2", 10), ("metal3", 30), ("metal4", 50)]:
                labels = layout.layer()
                for shape in cell.shapes(layout.layer(number, 25)).each():
                    if shape.is_text():
                        cell.shapes(labels).insert(shape)
                pins = extractor.make_text_layer(labels, f"{metal}_pins")
                extractor.connect(shapes[metal], pins)
            extractor.extract_netlist()
            self.pin_maps[master] = (extractor, shapes["gatpoly"])
        extractor, gatpoly = self.pin_maps[master]
        net = extractor.probe_net(gatpoly, db.DPoint(x, y))
        if net is None:
            return "?"
        name = net.expanded_name()
        return None if name.startswith("$") else name

    def describe(self, marker):
        x, y = marker.centre()
        found = self.instance_at(x, y)
        if found is None:
            return "no instance here"
        name, master, local_x, local_y = found
        pin = self.pin_at(master, local_x, local_y)
        if master.startswith("RM_"):
            if pin is None:
                return f"inside memory {name}, inner net of {master}"
            net = self.nets.get((name, pin.replace("<", "[").replace(">", "]")), "?")
            return f"inside memory {name}, pin {pin}, net {net}"
        return f"{name} ({master}) pin {pin}, net {self.nets.get((name, pin), '?')}"


def check(paths, def_path=None):
    placement = Placement(def_path) if def_path else None
    failed = False
    for path in paths:
        try:
            markers, categories = read_report(path)
        except (OSError, ElementTree.ParseError, ValueError, IndexError) as error:
            print(f"FAIL  {path}: report unreadable: {error}")
            failed = True
            continue
        missing = [rule for rule in RULES if rule not in categories]
        if missing:
            print(f"FAIL  {path}: rules missing from the report, deck did not finish: {', '.join(missing)}")
            failed = True
        for rule in sorted({marker.rule for marker in markers}):
            ratios = [marker.ratio for marker in markers if marker.rule == rule and marker.ratio is not None]
            worst = f"worst {max(ratios):.2f}" if ratios else ""
            print(f"      {rule:18} {sum(marker.rule == rule for marker in markers):6} {worst}")
        for marker in sorted(markers, key=lambda marker: -(marker.ratio or 0)):
            x, y = marker.centre()
            ratio = f"{marker.ratio:.2f}" if marker.ratio is not None else "-"
            where = placement.describe(marker) if placement else marker.cell
            # The report names one placement of a cell, but a marker inside a cell holds for all of them.
            if marker.in_cell:
                where += f" (marker in cell {marker.cell}, so in each of its placements)"
            print(f"      {marker.rule:18} {ratio:>8} at ({x:.3f}, {y:.3f}) {where}")
        if markers:
            print(f"FAIL  {path}: {len(markers)} markers")
            failed = True
        elif not missing:
            print(f"PASS  {path}: no markers in {len(categories)} rules")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="write FOLDER/antenna_strict.drc")
    deck.add_argument("--scale", type=float,
                      help="write FOLDER/antenna_probe.drc with the limits of Ant.b to Ant.f times SCALE, "
                           "to survey the margin of a clean layout; never a check")
    deck.add_argument("folder", type=Path)
    commands.add_parser("fault", help="write FOLDER/antenna_deliberate_test_bug.gds").add_argument("folder", type=Path)
    checker = commands.add_parser("check", help="list the markers of each report, exit 1 on any marker")
    checker.add_argument("--def", dest="def_path", type=Path, help="routed DEF, to name the pin and net of a marker")
    checker.add_argument("reports", nargs="+", type=Path)
    arguments = parser.parse_args()

    if arguments.command == "deck":
        write_deck(arguments.folder, arguments.scale)
    elif arguments.command == "fault":
        write_fault(arguments.folder)
    else:
        sys.exit(check(arguments.reports, arguments.def_path))


if __name__ == "__main__":
    main()
