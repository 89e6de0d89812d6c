# CLOCK CLK
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan enable is held low in functional mode, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The abstract's timing views are written without a driving cell, because the top's
# own buffers drive these pins.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SRAM INTERFACE
set sram_inputs [get_ports {ds0_rdata[*] ds1_rdata[*] tag_rdata[*]}]
set sram_outputs [get_ports {ds0_raddr[*] ds0_ren ds0_waddr[*] ds0_wen ds0_wdata[*]
                             ds1_raddr[*] ds1_ren ds1_waddr[*] ds1_wen ds1_wdata[*]
                             tag_addr[*] tag_ce tag_we tag_wdata[*]}]
# The SRAM ports take the tile budget of every other port, which is tighter than the
# macros need. The read data cannot arrive before 25 ps, but its minimum stays at 0
# because the tile's sign-off configuration binds the minimum delay of every input at 0.
set_input_delay {*}$outside -max 200 $sram_inputs
set_input_delay {*}$outside -min 0 $sram_inputs
set_output_delay {*}$outside -max 250 $sram_outputs
set_output_delay {*}$outside -min 0 $sram_outputs

# COMMAND AND RESOLVE INTERFACE
set link_inputs [get_ports {cmd_valid cmd_data[*] res_credit rst_n lane_id[*]}]
set link_outputs [get_ports {cmd_credit res_valid res_data[*]}]
set_input_delay {*}$outside -max 200 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 250 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN INTERFACE
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
