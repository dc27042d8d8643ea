# Release 1.3: the counter clear and STATUS.TAPS_CLIPPED, made on the spare cells of the routed release 1.2 layout
# of each outline in metal and vias alone. The design is release 1.3's patched copy, which 'make eco_copy' writes,
# and the outline's start, files and bounds are in echo_eq.VARIANT.metal.toml.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.$variant.metal.toml",
    "signoff/echo_eq.$variant.power.toml"]
name = "echo_eq-$variant-metal"
design = "build/eco/clipped/design.json"

[vars]
variant = "base"
