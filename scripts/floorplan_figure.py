#!/usr/bin/env python3
"""Draw the floorplan of a placed DEF as a picture: memories with their pin sides, placement blockages, the
regions of the compact plan, the pin stretches and the clock gates. The placed cell area of each region is printed.
With --test-logic the memory test's cells are drawn by part, and their area is printed by region too."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MACROS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": (784.48, 336.46, "buffer"),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34, "taps"),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78, "bank"),
}
INTERFACES = [("smp_", "#1f77b4"), ("fft_", "#2ca02c"), ("car_", "#9467bd"), ("dem_", "#d62728"),
              ("rem_", "#ff7f0e"), ("axi_", "#8c564b"), ("rst_axi_n", "#8c564b"), ("clk", "#000000"),
              ("rst_n", "#17becf"), ("scan_", "#17becf")]
SCALE = 0.5
ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
CELL_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
# memory test parts by instance name, with their colours
TEST_PARTS = [("controller", re.compile(r"u_memory_test\.|u_test_gate\."), "#d62728"),
              ("stages", re.compile(r"u_test_(buffer|history|tap)\."), "#1f1f1f"),
              ("ports", re.compile(r"(\.|^)u_(tap_)?test_port\."), "#ff7f0e")]


def test_part(name):
    for part, pattern, colour in TEST_PARTS:
        if pattern.search(name):
            return part
    return None


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    gates = []
    cells = []
    sizes = {}
    master = None
    for line in Path(CELL_LEF).read_text().splitlines():
        found = re.match(r"MACRO (\S+)", line)
        if found:
            master = found[1]
        found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found[1]), float(found[2]))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master in MACROS:
            macros.append((name, master, int(x) / units, int(y) / units, orient))
        elif master in sizes and not master.startswith("sg13g2_fill"):
            w, h = sizes[master]
            cells.append((int(x) / units + w / 2, int(y) / units + h / 2, w * h, test_part(name.replace("\\", ""))))
        if master == "sg13g2_slgcp_1" and re.match(r"u_\w+_gate\.u_cell", name.replace("\\", "")):
            gates.append((int(x) / units, int(y) / units))
    blockages = [tuple(int(value) / units for value in box) for box in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins[name[1]] = (int(place[1]) / units, int(place[2]) / units)
    return die, macros, gates, blockages, pins, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("picture", help="PNG to write; the SVG is written beside it")
    parser.add_argument("--test-logic", action="store_true", help="draw the memory test's cells by part")
    arguments = parser.parse_args()
    die, macros, gates, blockages, pins, cells = read_def(arguments.def_path)
    width, height = die[2], die[3]
    if not macros:
        sys.exit(f"{arguments.def_path}: no memories")
    margin = 60
    svg_width, svg_height = width * SCALE + 2 * margin, height * SCALE + 2 * margin

    def x_of(x):
        return margin + x * SCALE

    def y_of(y):
        return margin + (height - y) * SCALE

    def rect(x0, y0, x1, y1, style):
        return (f'<rect x="{x_of(x0):.1f}" y="{y_of(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                f'height="{(y1 - y0) * SCALE:.1f}" {style}/>')

    def label(x, y, text, size=11, anchor="middle", colour="#000"):
        return (f'<text x="{x_of(x):.1f}" y="{y_of(y):.1f}" font-family="DejaVu Sans" font-size="{size}" '
                f'text-anchor="{anchor}" fill="{colour}">{text}</text>')

    shapes = [f'<rect width="{svg_width:.0f}" height="{svg_height:.0f}" fill="white"/>',
              rect(0, 0, width, height, 'fill="#f7f7f2" stroke="black" stroke-width="1.5"')]

    # regions
    boxes = {}
    for name, master, x, y, orient in macros:
        w, h, kind = MACROS[master]
        boxes.setdefault(kind, []).append((x, y, x + w, y + h, orient))
    bank_x0 = min(box[0] for box in boxes["bank"])
    bank_x1 = max(box[2] for box in boxes["bank"])
    bank_y0 = min(box[1] for box in boxes["bank"])
    tap = boxes["taps"][0]
    buffers = sorted(boxes["buffer"], key=lambda box: -box[1])
    # The regions of the plan: the channel between the buffer pairs' 10 um halos, the corner east of the buffer
    # memories' halo and north of the banks' halo, the band under the banks and beside the tap memory's halo, and the
    # flanks beside the band, below the lower buffer pair's halo on the west.
    core_x0, core_y0, core_x1, core_y1 = 11.52, 11.34, width - 11.52, height - 11.34
    halo = 40
    buffer_east = max(box[2] for box in buffers)
    lower_bottom = min(box[1] for box in buffers)
    bank_top = max(box[3] for box in boxes["bank"])
    band_top = bank_y0 - halo
    regions = [
        ([(core_x0, buffers[-1][3] + 10, buffer_east, buffers[0][1] - 10)], "#ffe9a8", "buffer channel"),
        ([(buffer_east, buffers[-1][3] + 10, buffer_east + halo, buffers[0][1] - 10)], "#ffe9a8", "channel mouth"),
        ([(buffer_east + halo, bank_top + halo, core_x1, core_y1)], "#e4d7f5", "carrier equalizer corner"),
        ([(bank_x0, core_y0, tap[0] - halo, band_top), (tap[0] - halo, tap[3] + halo, tap[2] + halo, band_top),
          (tap[2] + halo, core_y0, bank_x1, band_top)], "#d8ecd2", "lane band"),
        ([(core_x0, core_y0, bank_x0, band_top), (core_x0, band_top, bank_x0 - halo, lower_bottom - halo)],
         "#dfe8f3", "west flank"),
        ([(bank_x1, core_y0, core_x1, band_top), (bank_x1 + halo, band_top, core_x1, bank_top + halo)],
         "#dfe8f3", "east flank"),
    ]
    for boxes_of_region, colour, name in regions:
        for x0, y0, x1, y1 in boxes_of_region:
            shapes.append(rect(x0, y0, x1, y1, f'fill="{colour}" stroke="none"'))
    for x0, y0, x1, y1 in blockages:
        shapes.append(rect(x0, y0, x1, y1, 'fill="#c8c8c8" fill-opacity="0.6" stroke="#999" stroke-width="0.5"'))
    print(f"{'region':26s} {'area um2':>10s} {'cells um2':>10s} {'density':>8s}"
          + (f" {'test um2':>10s}" if arguments.test_logic else ""))
    for boxes_of_region, colour, name in regions:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes_of_region)
        inside = [cell for cell in cells
                  if any(x0 <= cell[0] < x1 and y0 <= cell[1] < y1 for x0, y0, x1, y1 in boxes_of_region)]
        placed = sum(cell[2] for cell in inside)
        test = sum(cell[2] for cell in inside if cell[3])
        print(f"{name:26s} {area:10.0f} {placed:10.0f} {100 * placed / area:7.1f}%"
              + (f" {test:10.0f}" if arguments.test_logic else ""))
        if name != "channel mouth":
            x0, y0, x1, y1 = boxes_of_region[0]
            centre_y = (y0 + y1) / 2 if name != "lane band" else tap[3] + 80
            centre_x = (x0 + x1) / 2 if name != "lane band" else (bank_x0 + bank_x1) / 2
            shapes.append(label(centre_x, centre_y, name, 12, colour="#333"))
    print(f"{'all standard cells':26s} {'':10s} {sum(cell[2] for cell in cells):10.0f}")
    if arguments.test_logic:
        for part, pattern, colour in TEST_PARTS:
            print(f"memory test {part:14s} {'':10s} {sum(cell[2] for cell in cells if cell[3] == part):10.0f}")

    # memories, with a thick edge on their pin side
    for name, master, x, y, orient in macros:
        w, h, kind = MACROS[master]
        shapes.append(rect(x, y, x + w, y + h, 'fill="#5a6e8c" stroke="black" stroke-width="1"'))
        pin_y = y + h - 8 if orient == "FS" else y
        shapes.append(rect(x, pin_y, x + w, pin_y + 8, 'fill="#f2c14e" stroke="none"'))
        short = re.sub(r"\\", "", name).split(".")[0]
        shapes.append(label(x + w / 2, y + h / 2, f"{short} ({ORIENTS.get(orient, orient)})", 11, colour="white"))

    # pins, by interface
    groups = {}
    for name, place in pins.items():
        for prefix, colour in INTERFACES:
            if name.startswith(prefix):
                groups.setdefault(prefix, (colour, []))[1].append(place)
                break
    for prefix, (colour, places) in groups.items():
        for x, y in places:
            if x <= 1:
                shapes.append(f'<line x1="{x_of(0) - 8:.1f}" y1="{y_of(y):.1f}" x2="{x_of(0):.1f}" '
                              f'y2="{y_of(y):.1f}" stroke="{colour}" stroke-width="1"/>')
            elif x >= width - 1:
                shapes.append(f'<line x1="{x_of(width):.1f}" y1="{y_of(y):.1f}" x2="{x_of(width) + 8:.1f}" '
                              f'y2="{y_of(y):.1f}" stroke="{colour}" stroke-width="1"/>')
            elif y <= 1:
                shapes.append(f'<line x1="{x_of(x):.1f}" y1="{y_of(0):.1f}" x2="{x_of(x):.1f}" '
                              f'y2="{y_of(0) + 8:.1f}" stroke="{colour}" stroke-width="1"/>')
            else:
                shapes.append(f'<line x1="{x_of(x):.1f}" y1="{y_of(height) - 8:.1f}" x2="{x_of(x):.1f}" '
                              f'y2="{y_of(height):.1f}" stroke="{colour}" stroke-width="1"/>')
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        middle_x, middle_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if min(xs) <= 1:
            shapes.append(label(-20, middle_y, prefix.rstrip("_"), 10, "end", colour))
        elif max(xs) >= width - 1:
            shapes.append(label(width + 20, middle_y, prefix.rstrip("_"), 10, "start", colour))
        elif max(ys) <= 1:
            shapes.append(label(middle_x, -38, prefix.rstrip("_"), 10, colour=colour))
        else:
            shapes.append(label(middle_x, height + 24, prefix.rstrip("_"), 10, colour=colour))

    # memory test cells by part
    if arguments.test_logic:
        for part, pattern, colour in TEST_PARTS:
            for x, y, cell_area, cell_part in cells:
                if cell_part == part:
                    shapes.append(f'<circle cx="{x_of(x):.1f}" cy="{y_of(y):.1f}" r="1.6" fill="{colour}"/>')
        for index, (part, pattern, colour) in enumerate(TEST_PARTS):
            shapes.append(f'<circle cx="{x_of(width) - 260 + 90 * index:.1f}" cy="{y_of(0) + 40:.1f}" r="4" '
                          f'fill="{colour}"/>')
            shapes.append(label(width - 260 / SCALE + 180 * index + 12, -80, f"test {part}", 10, "start", colour))

    # clock gates
    for x, y in gates:
        shapes.append(rect(x, y, x + 8.16, y + 3.78, 'fill="#c0392b" stroke="#c0392b" stroke-width="2"'))
    if gates:
        gate_x = sum(x for x, _ in gates) / len(gates)
        shapes.append(label(gate_x, 40, "clock gates", 10, colour="#c0392b"))

    shapes.append(label(width / 2, -80, f"die {width:.2f} by {height:.2f} um; memory pin sides in yellow, "
                        "halos and blocked gaps in grey", 11))
    svg = Path(arguments.picture).with_suffix(".svg")
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{svg_width:.0f}" height="{svg_height + 20:.0f}">'
                   + "".join(shapes) + "</svg>\n")
    subprocess.run(["convert", str(svg), "-colors", "64", f"PNG8:{arguments.picture}"], check=True)


if __name__ == "__main__":
    main()
