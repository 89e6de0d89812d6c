# The tree builder spends skew on timing unless a bound is given. 25 ps keeps every
# register within the 30 ps of the mean arrival that the port budgets allow.
lappend cts_options -max_skew 25

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports

# By default the hold repair also pads ends that already meet the margin. On the tile
# that put one or two delay cells on about 1,600 register-to-register ends with 5 to
# 15 ps of hold slack in hand, so it is kept to the ends that miss.
set hold_repair_options -hold_missed_only
