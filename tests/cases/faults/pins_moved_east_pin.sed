# deliberate test bug: rem_valid moves one track south in the reduced outline's pin placement file (pins)
s/\(-pin_name rem_valid .*\$die_top - \)992.460/\1992.880/
