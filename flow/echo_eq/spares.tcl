# spare cells
# The group and the spread are those of the specification, section Spare cells.
set spare_prefix spare_

# cells of one group, in the order in which they are named
set spare_group_cells {
    sg13g2_sdfrbpq_1 3
    sg13g2_mux2_1    3
    sg13g2_a21oi_1   2
    sg13g2_o21ai_1   1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_xor2_1    1
    sg13g2_xnor2_1   1
    sg13g2_buf_2     1
    sg13g2_tiehi     1
}

# Every spare input is held low by a tie cell of its group. A tie drives at most eight pins, the kit's fanout
# limit that sign-off applies.
set spare_tie sg13g2_tielo
set spare_tie_loads 8

# groups by unit
# Each entry names the first parts of the unit's hierarchical register names and its number of groups.
set spare_units {
    sample_buffer {u_sample_buffer buffer_macros}  5
    history_store {u_history_store history_banks}  2
    lane_0        {lanes[0]}                       3
    lane_1        {lanes[1]}                       3
    lane_2        {lanes[2]}                       3
    sum_queue     {u_sum_queue}                    2
    tap_store     {u_tap_store u_tap_memory}       2
    carrier_eq    {u_carrier_eq}                   9
    sequencer     {u_sequencer}                    2
    axi_regs      {u_axi_regs}                     1
}

