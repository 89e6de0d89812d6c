# The repair also buffers against crosstalk, which no limit asks for. Behind the tree
# the top's repairs take neighbouring wires as quiet.
set_signoff_aim -coupling 1

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
