# CLOCK SCAN_CLK
# Both clock muxes select scan_clk, which then clocks the clk and ring_clk domains alike.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%. Their
# setup and hold checks both grow by it, because a smaller hold check would be optimistic.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# MODE
# With test_mode at 1 the clock muxes select scan_clk and the reset synchronizers are
# bypassed. scan_en stays free, so functional paths and the crossings are timed on
# scan_clk too.
set_case_analysis 1 [get_ports test_mode]
# clk and ring_clk reach only the deselected inputs of the clock muxes.
set_case_analysis 0 [get_ports {clk ring_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {prim_ready res_valid res_data[*] res_last scan_out[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
# The flat timing session names the reference register that the top alone takes,
# because the tiles' registers would otherwise count into the mean there.
if {[info exists ::flat_reference]} {
    set outside [list -clock scan_clk -reference_pin [get_pins [dict get $::flat_reference scan_clk]]]
} else {
    set outside [at_mean_arrival scan_clk]
}

# SCAN INTERFACE
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# PRIM AND RES INTERFACES
set_input_delay {*}$outside -max 270 [get_ports {prim_valid prim_data[*] res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {prim_valid prim_data[*] res_ready}]
set_output_delay {*}$outside -max 300 [get_ports {prim_ready res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0 [get_ports {prim_ready res_valid res_data[*] res_last}]

# RING INTERFACE
set_input_delay {*}$outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ASYNCHRONOUS RESETS
# With the synchronizers bypassed, rst_n and ring_rst_n act straight on the flops. They
# stay static while the chains shift, carry no input delay, and the bound covers every
# path from them.
set asynchronous_inputs {rst_n ring_rst_n}
set_max_delay 1000 -ignore_clock_latency -from [get_ports $asynchronous_inputs]
# Reset changes are not timed against scan_clk, so no hold relation exists.
set_false_path -hold -from [get_ports $asynchronous_inputs]
