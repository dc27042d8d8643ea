# Release 1.1: the step-size schedule as a functional ECO on the routed release 1.0 layout of each outline. The
# patched sources are the copy that 'make eco_copy' writes, and the outline's start, files and bounds are in
# echo_eq.VARIANT.schedule.toml.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.$variant.schedule.toml",
    "signoff/echo_eq.$variant.power.toml"]
name = "echo_eq-$variant-schedule"
design = "build/eco/schedule/design.json"

[vars]
variant = "base"
