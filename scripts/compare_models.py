#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["clk", "clk_axi"]
KINDS = {"setup": "input setup", "hold": "input hold", "output": "output delay"}
TIMING_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
CLOCK_PIN_TIMING = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

# Both sessions put a delay of 0 on every input and output against one clock at a time, and keep the paths
# launched and captured by that clock. An input's setup figure is its data arrival less the capture clock's
# arrival plus the check, its hold figure the reverse; an output's figure is its arrival. Clock uncertainty
# does not enter.
MEASURE = r"""
proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

proc same_clock {path_end clock} {
    set launch [get_property $path_end startpoint_clock]
    set capture [$path_end target_clk]
    expr {$launch ne "NULL" && $capture ne "NULL" && [get_name $launch] eq $clock && [get_name $capture] eq $clock}
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock {clk clk_axi} {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    foreach corner $corners {
        foreach port $inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach side {max min} {
                    set best ""
                    foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -scenes $corner \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        if {![same_clock $path_end $clock]} {
                            continue
                        }
                        set end [get_full_name [$path_end pin]]
                        if {[$path_end is_output_delay]} {
                            puts "THROUGH\t$corner\t$name\t$end"
                            continue
                        }
                        set arrival [$path_end data_arrival_time]
                        set latency [$path_end target_clk_delay]
                        set check [$path_end margin]
                        set value [expr {$side eq "max" ? $arrival - $latency + $check
                                                        : $latency + $check - $arrival}]
                        if {$best eq "" || $value > [lindex $best 0]} {
                            set best [list $value $end]
                        }
                    }
                    if {$best ne ""} {
                        set kind [expr {$side eq "max" ? "setup" : "hold"}]
                        puts "ARC\t$corner\t$kind\t$name\t$clock\t$rf\t[ns [lindex $best 0]]\t[lindex $best 1]"
                    }
                }
            }
        }
    }
    unset_input_delay -clock [get_clocks $clock] $inputs

    foreach corner $corners {
        foreach port $outputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach side {max min} {
                    set best ""
                    foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -scenes $corner \
                            -group_path_count 100 -endpoint_path_count 100] {
                        if {![same_clock $path_end $clock]} {
                            continue
                        }
                        set value [$path_end data_arrival_time]
                        if {$best eq "" || ($side eq "max" ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
                            set best [list $value [get_full_name [get_property $path_end startpoint]]]
                        }
                    }
                    if {$best ne ""} {
                        set kind [expr {$side eq "max" ? "late" : "early"}]
                        puts "ARC\t$corner\t$kind\t$name\t$clock\t$rf\t[ns [lindex $best 0]]\t[lindex $best 1]"
                    }
                }
            }
        }
    }
    unset_output_delay -clock [get_clocks $clock] $outputs
}
"""

LOAD = r"""
source {root}/flow/{block}/setup.tcl
source {root}/flow/{block}/views.tcl
set corners {{{corners}}}
define_corners {{*}}$corners
foreach corner $corners {{
{libraries}
}}
read_verilog {netlist}
link_design {top}
{parasitics}
read_sdc {constraints}
"""


def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def liberty_groups(text):
    """Nested (name, argument, attributes, children) of a Liberty file."""
    token = re.compile(r'/\*.*?\*/|([\w.]+)\s*\(([^)]*)\)\s*\{|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                       r'|([\w.]+)\s*\(([^)]*)\)\s*;|\}|\s+', re.S)
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise ValueError(f"unparsed Liberty text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip('"')
        elif match.group(0) == "}":
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty file")
    return root


def model_arcs(path, cell_name):
    """{(kind, pin, clock): (edges, timing groups)} of the cell's port timing, and the counts of clock pin groups."""
    root = liberty_groups(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    cells = [group for library in libraries for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")
    arcs = {}
    clock_pin_groups = {}
    for pin in pins:
        for timing in (group for group in pin[3] if group[0] == "timing"):
            timing_type = timing[2].get("timing_type", "combinational")
            if timing_type in CLOCK_PIN_TIMING:
                clock_pin_groups[timing_type] = clock_pin_groups.get(timing_type, 0) + 1
                continue
            kind = TIMING_KINDS.get(timing_type, timing_type)
            tables = {group[0] for group in timing[3]}
            edges = {rf for rf in ("rise", "fall") if {f"{rf}_constraint", f"cell_{rf}"} & tables}
            key = (kind, pin[1], timing[2].get("related_pin"))
            previous_edges, count = arcs.get(key, (set(), 0))
            arcs[key] = (previous_edges | edges, count + 1)
    return arcs, clock_pin_groups


def run_session(script, threads, log):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                            capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^(Error|Warning)", result.stdout + result.stderr, re.M):
        sys.exit(f"compare_models: the session {script} failed or warned, see {log}")
    arcs = {}
    through = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "ARC":
            corner, kind, port, clock, rf, value, where = fields[1:]
            arcs[(corner, kind, port, clock, rf)] = (float(value), where)
        elif fields[0] == "THROUGH":
            through.append(tuple(fields[1:]))
    return arcs, through


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty models against the block's own STA.")
    parser.add_argument("--build", required=True, help="the outline's build folder, with final.v")
    parser.add_argument("--views", help="folder of the models, parasitics and hand-off constraints")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--block", default=os.environ.get("BLOCK", "echo_eq"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--without-derates", action="store_true",
                        help="time the block without the constraints' on-chip variation derates")
    parser.add_argument("--output-tolerance", type=float, default=0.010,
                        help="largest difference in ns of a clock-to-output figure from the block's arrival")
    options = parser.parse_args()
    build = Path(options.build).resolve()
    views = Path(options.views).resolve() if options.views else build / "views"
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    block = options.block
    corners = options.corners

    # constraints
    # The block is timed with its hand-off functional constraints less the port delays, the model alone with the
    # same clocks, drivers and loads. The model's clocks must be propagated: with ideal clocks the timer takes
    # the model's clock tree delay off every check and clock-to-output arc.
    commands = sdc_commands(views / f"{block}.func.sdc")
    block_sdc = out / "block.sdc"
    left_out = ("set_input_delay", "set_output_delay") + (("set_timing_derate",) if options.without_derates else ())
    block_sdc.write_text("\n".join(line for line in commands if not line.startswith(left_out)) + "\n")
    model_sdc = out / "model.sdc"
    # The writer leaves the derates out of the clock-to-output arcs, so the model is timed as the integration notes
    # tell the chip to time it: with the constraints' cell derates on its instance.
    model_lines = [line for line in commands if line.startswith(
        ("create_clock", "set_propagated_clock", "set_driving_cell", "set_load"))]
    if not options.without_derates:
        chip_derates = []
        for line in commands:
            match = re.fullmatch(r"set_timing_derate -(early|late)((?: -\w+)*) ([\d.]+)", line.strip())
            if match and (not match.group(2) or "-cell_delay" in match.group(2).split()):
                chip_derates.append(f"set_timing_derate -{match.group(1)} -cell_delay {match.group(3)} "
                                    "[get_cells u_model]")
        if sorted(line.split()[1] for line in chip_derates) != ["-early", "-late"]:
            sys.exit(f"compare_models: expected an early and a late cell derate in {views / f'{block}.func.sdc'}")
        model_lines += chip_derates
    model_sdc.write_text("\n".join(model_lines) + "\n")

    # The model's wrapper has the block's ports and one instance of the model.
    netlist = (build / "final.v").read_text()
    header = netlist[:netlist.index(" wire ")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header, re.M)
    if not declarations:
        sys.exit(f"compare_models: no port declarations in {build / 'final.v'}")
    ports = [name for _, _, name in declarations]
    wrapper = out / "wrapper.v"
    wrapper.write_text("\n".join(
        [f"module {block}_model_top ({', '.join(ports)});"]
        + [f"  {direction} {width}{name};" for direction, width, name in declarations]
        + [f"  {block} u_model ({', '.join(f'.{name}({name})' for name in ports)});", "endmodule", ""]))

    sessions = {}
    for role in ("block", "model"):
        if role == "block":
            libraries = "    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }"
            parasitics = "\n".join(f"read_spef -corner {corner} {views / f'{block}_{corner}.spef'}"
                                   for corner in corners)
            load = LOAD.format(root=ROOT, block=block, corners=" ".join(corners), libraries=libraries,
                               netlist=build / "final.v", top=block, parasitics=parasitics, constraints=block_sdc)
        else:
            libraries = ("    read_liberty -corner $corner [lindex [corner_libs $corner] 0]\n"
                         f"    read_liberty -corner $corner {views}/{block}_$corner.lib")
            load = LOAD.format(root=ROOT, block=block, corners=" ".join(corners), libraries=libraries,
                               netlist=wrapper, top=f"{block}_model_top", parasitics="", constraints=model_sdc)
        script = out / f"{role}.tcl"
        script.write_text(load + MEASURE)
        sessions[role] = run_session(script, options.threads, out / f"{role}.log")

    block_arcs, block_through = sessions["block"]
    model_values, model_through = sessions["model"]
    failures = []
    for corner, port, end in block_through:
        failures.append(f"{corner}: {port} reaches output {end} through no register, and the model has no arc for it")

    # An output's clock-to-output groups are taken together: the model's latest figure is compared with the
    # block's late arrival and its earliest with the early one, to the tolerance.
    rows = []
    for corner in corners:
        arcs, clock_pin_groups = model_arcs(views / f"{block}_{corner}.lib", block)
        compared = {}
        worst = {}
        outputs = []
        for (kind, pin, clock), (edges, count) in sorted(arcs.items()):
            if kind not in KINDS or clock not in CLOCKS or not edges:
                failures.append(f"{corner}: {kind} timing of {pin} against {clock} can't be compared")
                continue
            complete = True
            for rf in sorted(edges):
                for side in (("late", "early") if kind == "output" else (kind,)):
                    key = (corner, side, pin, clock, rf)
                    if key not in block_arcs or key not in model_values:
                        timing = "the block's timing" if key not in block_arcs else "the model's timing"
                        failures.append(f"{corner}: {side} {rf} of {pin} against {clock} is missing from {timing}")
                        complete = False
                        continue
                    difference = model_values[key][0] - block_arcs[key][0]
                    if kind == "output":
                        outputs.append(difference)
                    group = KINDS[kind]
                    if group not in worst or abs(difference) > abs(worst[group][0]):
                        worst[group] = (difference, pin, clock, side, rf, model_values[key][0], block_arcs[key][0],
                                        block_arcs[key][1])
            if complete:
                compared[KINDS[kind]] = compared.get(KINDS[kind], 0) + count
        for (key_corner, side, pin, clock, rf) in block_arcs:
            kind = "output" if side in ("late", "early") else side
            if key_corner == corner and (kind, pin, clock) not in arcs:
                failures.append(f"{corner}: the block times {side} {rf} of {pin} against {clock}, "
                                "the model has no arc")
        beyond = [difference for difference in outputs if abs(difference) > options.output_tolerance]
        if beyond:
            failures.append(f"{corner}: {len(beyond)} of {len(outputs)} clock-to-output figures differ from the "
                            f"block's arrivals by more than {options.output_tolerance:.3f} ns")
        for group in ("input setup", "input hold", "output delay"):
            if group in worst:
                rows.append((corner, group, compared.get(group, 0)) + worst[group])
            else:
                failures.append(f"{corner}: no {group} arc was compared")
        print(f"{corner}: clock pin groups, not compared: "
              + (", ".join(f"{count} {name}" for name, count in sorted(clock_pin_groups.items())) or "none"))

    print(f"{'corner':<16} {'kind':<13} {'arcs':>5} {'worst':>8}  {'port':<16} {'clock':<8} {'edge':<11} "
          f"{'model':>8} {'block':>8}  block end or start")
    for corner, group, count, difference, pin, clock, side, rf, model, block_value, where in rows:
        edge = f"{side} {rf}" if group == "output delay" else rf
        print(f"{corner:<16} {group:<13} {count:>5} {difference:>+8.3f}  {pin:<16} {clock:<8} {edge:<11} "
              f"{model:>8.3f} {block_value:>8.3f}  {where}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
