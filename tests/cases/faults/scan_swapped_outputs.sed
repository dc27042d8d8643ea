# deliberate test bug: scan_out[0] and scan_out[1] change places in the netlist, so both chains shift out the wrong bits (scan_shift)
s/^\( *assign scan_out\)\[0\]/\1[8]/
s/^\( *assign scan_out\)\[1\]/\1[0]/
s/^\( *assign scan_out\)\[8\]/\1[1]/
