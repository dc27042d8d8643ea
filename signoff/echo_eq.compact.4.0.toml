# Release 4.0: the memory test of the nine memories, added to release 1.3's RTL and laid out in release 3.0's
# compact outline with the same die and pins. The design is release 4.0's patched copy, which 'make eco_copy'
# writes.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.compact.power.toml"]
name = "echo_eq-compact-4.0"
design = "build/eco/mbist/design.json"

[vars]
variant = "compact"

[files]
synth = "build/echo_eq_compact_release4/1_synth.v"
def = "build/echo_eq_compact_release4/final.def"
gds = "build/echo_eq_compact_release4/final.gds"

# Release 3.0's die, about 16% under the base's.
[[goal]]
figure = "die_area_um2"
max = 3500000

# Full-load power at most release 2.0's goal on the base outline, with the memory test idle.
[[goal]]
figure = "power_mw"
max = 21.87

[[rebuilt]]
committed = "views/echo_eq-compact-4.0.lef"
built = "build/echo_eq_compact_release4/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-compact-4.0.pins.tcl"
built = "build/echo_eq_compact_release4/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-compact-4.0_slow_1p08V_125C.lib"
built = "build/echo_eq_compact_release4/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-4.0_typ_1p20V_25C.lib"
built = "build/echo_eq_compact_release4/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-compact-4.0_fast_1p32V_m40C.lib"
built = "build/echo_eq_compact_release4/views/echo_eq_fast_1p32V_m40C.lib"
