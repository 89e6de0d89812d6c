# The tree builder spends skew on timing unless a bound is given. 25 ps keeps every
# register within the 30 ps of the mean arrival that the port budgets allow.
lappend cts_options -max_skew 25

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
