# scan_en keeps its buffer tree through the repairs, as in placement.
set repair_design_options -case_ports
