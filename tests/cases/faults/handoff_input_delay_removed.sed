# deliberate test bug: smp_first loses its late input delay in the hand-off constraints, so its setup paths go untimed (check_handoff_sdc, func mode)
s/\[get_ports {smp_first smp_i\[\*\] smp_q\[\*\] smp_valid}\]/[get_ports {smp_i[*] smp_q[*] smp_valid}]/
