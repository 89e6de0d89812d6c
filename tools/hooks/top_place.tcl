# The router's default sign-off aim reads late data at 0.94 of the library tables,
# since it expects sign-off below 1.2 V to read a quiet stage faster than its tables,
# and it adds the delay of gates whose other inputs switch too. The project's sign-off
# times by the tables alone with the constraints' derates: on the routed top of
# top-int-18 it read the port paths 6 to 7% slower than the router did, cell by cell,
# with the same parasitics (res_ready to u_resolve.read_slot_q[1]: -57.6 ps against
# -39.6 ps). The top is therefore aimed at the tables alone, with port delays that are
# fixed figures and no share of the period.
set_signoff_aim -placed

# scan_en is held by case analysis in functional mode, but still needs its buffer tree,
# which the repair leaves out of nets under case analysis unless told.
set repair_design_options -case_ports

# The repair goes by the worst end. One end that layout cannot mend would stop it early,
# so it is told to close the ends within reach as well.
set_opt_config -close_reachable 1
