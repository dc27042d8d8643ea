# The outline's own files and frozen items are in echo_eq.VARIANT.toml, its feed points in echo_eq.VARIANT.power.toml,
# and what both releases share in echo_eq.common.toml.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.$variant.toml",
    "signoff/echo_eq.$variant.power.toml"]
name = "echo_eq-$variant"
design = "design.json"

[vars]
variant = "base"
