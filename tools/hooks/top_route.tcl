# The repair also buffers against crosstalk, which no limit asks for, so the top's
# repairs take neighbouring wires as quiet, and read the tables alone as sign-off does
# (top_place.tcl).
set_signoff_aim -placed

# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
