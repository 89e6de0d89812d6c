# Placement reports foretell sign-off slack, which counts the router's extraction
# factors on top of the derates of the constraints.
set_signoff_aim

# scan_en is held by case analysis in functional mode, but still needs its buffer tree,
# which the repair leaves out of nets under case analysis unless told.
set repair_design_options -case_ports

# The repair goes by the worst end. One end that layout cannot mend would stop it early,
# so it is told to close the ends within reach as well.
set_opt_config -close_reachable 1
