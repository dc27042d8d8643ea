# release 2.0
# The clock tree and spares of the specification's section Release 2.0: power recovery.

# clock tree
# Leaf trees without the largest buffer. Without sg13g2_buf_8 too, the inferred gates' delay takes the latest
# register past the insertion budget.
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Gates that synthesis infers for registers with a load enable sit among their registers, below the unit gates.
set unit_gate_pattern *_gate*u_cell
set inferred_gates 1
set gate_split_limit 120
set gate_split_sinks 4

# Release 2.0 was balanced at the direct loads of each leaf net, so it passes through no cell. Balancing through
# the leaf buffers and the inferred gates moves the latest register earlier but gives another layout.
set balance_through {}

# spares
set place_spares 1
