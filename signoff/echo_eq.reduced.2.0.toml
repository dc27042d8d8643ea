# Release 2.0: the reduced outline laid out anew from release 1.3's RTL, with the clock gates that synthesis infers,
# the clock tree of the specification's section Release 2.0 and the spares placed before routing. The design is
# release 1.3's patched copy, which 'make eco_copy' writes.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.reduced.power.toml"]
name = "echo_eq-reduced-2.0"
design = "build/eco/clipped/design.json"

[vars]
variant = "reduced"

[files]
synth = "build/echo_eq_reduced_release2/1_synth.v"
def = "build/echo_eq_reduced_release2/final.def"
gds = "build/echo_eq_reduced_release2/final.gds"

# Full-load power at most 90% of release 1.3's 24.082 mW on this outline.
[[goal]]
figure = "power_mw"
max = 21.67

# The reduced outline keeps the base's ports and the order of the pins along every edge, and its netlist is proved
# against the base's synthesized netlist with scan held off, as in release 1.0. 'make pins' checks the place of the
# north, east and west pins from the north-west corner.
[frozen]
start = "build/echo_eq_release2/final.def"
keep = ["ports", "pin_order"]

# The reduced outline at RTL freeze is 2,495.04 by 1,580.04 um, 3,942,263.0016 um2, which the bound rounds up to
# the next square micrometre.
[[goal]]
figure = "die_area_um2"
max = 3942264

[[rebuilt]]
committed = "views/echo_eq-reduced-2.0.lef"
built = "build/echo_eq_reduced_release2/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-reduced-2.0.pins.tcl"
built = "build/echo_eq_reduced_release2/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-reduced-2.0_slow_1p08V_125C.lib"
built = "build/echo_eq_reduced_release2/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced-2.0_typ_1p20V_25C.lib"
built = "build/echo_eq_reduced_release2/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced-2.0_fast_1p32V_m40C.lib"
built = "build/echo_eq_reduced_release2/views/echo_eq_fast_1p32V_m40C.lib"
