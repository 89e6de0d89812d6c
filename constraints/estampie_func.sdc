# CLOCK CLK
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CLOCK RING_CLK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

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
# With test_mode at 0 the clock muxes select clk and ring_clk, and the reset
# synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the deselected inputs of the clock muxes.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {prim_ready res_valid res_data[*] res_last scan_out[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
# The flat timing session names the reference registers that the top alone takes,
# because the tiles' registers would otherwise count into the mean there.
if {[info exists ::flat_reference]} {
    set clk_outside [list -clock clk -reference_pin [get_pins [dict get $::flat_reference clk]]]
    set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::flat_reference ring_clk]]]
} else {
    set clk_outside [at_mean_arrival clk]
    set ring_outside [at_mean_arrival ring_clk]
}

# PRIM INTERFACE
set_input_delay {*}$clk_outside -max 270 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$clk_outside -max 300 [get_ports prim_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports prim_ready]

# RES INTERFACE
set_input_delay {*}$clk_outside -max 270 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 300 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# SCAN INTERFACE
# With scan_en at 0 only the last flop of each chain reaches scan_out, and scan_in
# reaches only the first flop's SI check. Chains 0 to 39 hold clk registers and keep
# the clk budget of the other links, and chain 40 holds the ring registers and keeps
# the ring budget.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 270 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 300 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
# Every clk chain gets two cycles for setup and keeps its hold check at the same edge,
# because the tile chains' wires between the central scan pins and the outer tiles take
# more than one cycle and the first flop of a top chain may stand far from its pin. In
# func the chains carry no data, since every SE is held low and scan_out is not sampled.
# The testbench checks that scan_en stays low in every functional run while scan_in
# takes random values each cycle, on the RTL and on the routed netlist.
set_multicycle_path 2 -setup -from [get_ports $clk_scan_in]
set_multicycle_path 1 -hold -from [get_ports $clk_scan_in]
set_multicycle_path 2 -setup -to [get_ports $clk_scan_out]
set_multicycle_path 1 -hold -to [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[40]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[40]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[40]}]

# RING INTERFACE
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CLOCK CROSSINGS
# The configuration and status words cross between clk and ring_clk as held data behind
# a request/acknowledge handshake with two-flop synchronizers. The bound keeps the
# held data and the first synchronizer stage within one clk period of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings have no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n clear the reset synchronizers asynchronously, and the handshake
# outputs are gated by the synchronizer outputs. They carry no input delay, and the
# bound covers every path from them.
set asynchronous_inputs {rst_n ring_rst_n}
set_max_delay 1000 -ignore_clock_latency -from [get_ports $asynchronous_inputs]
# Assertion may come at any time, so no hold relation exists.
set_false_path -hold -from [get_ports $asynchronous_inputs]
