# The sign-off aim of placement is kept: the tables alone (top_place.tcl).
set_signoff_aim -placed

# The tree builder spends skew on timing unless a bound is given. The top's tree spans
# the whole die, and at the tile's 25 ps the builder reported that it needed about
# 100 ps of room (CTS-0911). With the blocks off the tree, a bound of 60 ps and a slew
# aim of 0.9 (about 34 ps at the registers at SS) gave the shortest register tree of
# the trials on the placed top: a mean of 630 ps at SS, against 824 ps at a bound of
# 40 ps. The skew reached is in the clock report of each stage.
lappend cts_options -max_skew 60 -load_ratio 0.9

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
