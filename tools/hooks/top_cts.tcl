# The tree builder spends skew on timing unless a bound is given. The top's tree spans
# the whole die, and at the tile's 25 ps the builder reported that it needed about
# 100 ps of room (CTS-0911). 40 ps is the bound used; the skew reached is in the clock
# report of each stage.
lappend cts_options -max_skew 40

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
