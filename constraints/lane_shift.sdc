# CLOCK SCAN_CLK
# The tile's clock port carries the scan clock in shift mode.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN INTERFACE
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL INTERFACES
set data_inputs [get_ports {ds0_rdata[*] ds1_rdata[*] tag_rdata[*]
                            cmd_valid cmd_data[*] res_credit rst_n lane_id[*]}]
set data_outputs [get_ports {ds0_raddr[*] ds0_ren ds0_waddr[*] ds0_wen ds0_wdata[*]
                             ds1_raddr[*] ds1_ren ds1_waddr[*] ds1_wen ds1_wdata[*]
                             tag_addr[*] tag_ce tag_we tag_wdata[*]
                             cmd_credit res_valid res_data[*]}]
set_input_delay {*}$outside -max 200 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 250 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
