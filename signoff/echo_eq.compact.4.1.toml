# Release 4.1: the symbol buffer's slot choice mended as a functional ECO on release 4.0's final layout. The
# design is release 4.1's patched copy, which 'make eco_copy' writes.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.compact.power.toml"]
name = "echo_eq-compact-4.1"
design = "build/eco/free_slot/design.json"

[vars]
variant = "compact"

[files]
synth = "build/echo_eq_compact_release4_1/1_synth.v"
def = "build/echo_eq_compact_release4_1/final.def"
gds = "build/echo_eq_compact_release4_1/final.gds"

# Release 3.0's die, about 16% under the base's.
[[goal]]
figure = "die_area_um2"
max = 3500000

# Full-load power at most release 2.0's goal on the base outline, with the memory test idle.
[[goal]]
figure = "power_mw"
max = 21.87

[frozen]
start = "build/echo_eq_compact_release4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# written by scripts/eco_frozen.py from the ECO stage's report ('make eco_frozen')
except = [
    "_66398_"
]
reason = "the cells of the old cones of the rebuilt register inputs, which drive nothing once the new cones are in, removed by the ECO stage (its report names each)"

[[rebuilt]]
committed = "views/echo_eq-compact-4.1.lef"
built = "build/echo_eq_compact_release4_1/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-compact-4.1.pins.tcl"
built = "build/echo_eq_compact_release4_1/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-compact-4.1_slow_1p08V_125C.lib"
built = "build/echo_eq_compact_release4_1/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-4.1_typ_1p20V_25C.lib"
built = "build/echo_eq_compact_release4_1/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-4.1_fast_1p32V_m40C.lib"
built = "build/echo_eq_compact_release4_1/views/echo_eq_fast_1p32V_m40C.lib"
