# Release 1.2: spare cells placed on the routed release 1.1 layout of each outline. The design is release 1.1's
# patched copy, which 'make eco_copy' writes, and the outline's start, files and bounds are in
# echo_eq.VARIANT.spares.toml.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.$variant.spares.toml",
    "signoff/echo_eq.$variant.power.toml"]
name = "echo_eq-$variant-spares"
design = "build/eco/schedule/design.json"

[vars]
variant = "base"
