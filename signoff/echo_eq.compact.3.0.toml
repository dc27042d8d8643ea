# Release 3.0: the compact outline, release 2.0's netlist laid out in an outline sized for 62% utilization, with
# the floorplan of the specification's section Release 3.0. The design is release 1.3's patched copy, which
# 'make eco_copy' writes.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.compact.power.toml"]
name = "echo_eq-compact-3.0"
design = "build/eco/clipped/design.json"

[vars]
variant = "compact"

[files]
synth = "build/echo_eq_compact/1_synth.v"
def = "build/echo_eq_compact/final.def"
gds = "build/echo_eq_compact/final.gds"

# About 16% under the base's die, for 62% utilization at placement with the spare cells.
[[goal]]
figure = "die_area_um2"
max = 3500000

# Full-load power at most release 2.0's goal on the base outline.
[[goal]]
figure = "power_mw"
max = 21.87

[[rebuilt]]
committed = "views/echo_eq-compact-3.0.lef"
built = "build/echo_eq_compact/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-compact-3.0.pins.tcl"
built = "build/echo_eq_compact/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-compact-3.0_slow_1p08V_125C.lib"
built = "build/echo_eq_compact/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-3.0_typ_1p20V_25C.lib"
built = "build/echo_eq_compact/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-3.0_fast_1p32V_m40C.lib"
built = "build/echo_eq_compact/views/echo_eq_fast_1p32V_m40C.lib"
