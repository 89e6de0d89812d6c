set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/2_floorplan.odb
read_constraints $root/constraints/lane_func.sdc
set_routing_layers -signal M2-[plan top_layer]
stage_hook place

# GLOBAL PLACEMENT
set density [expr {[plan utilization] + 0.05}]
global_placement -timing_driven -density $density

# SCAN CHAINS
source $flow_dir/common/scan_stitch.tcl

# PORT BUFFERS
# An input that meets logic gates, not only registers, gets a buffer at its pin, so
# that the top drives one known load. The buffers are kept from the repairs, which
# would take them out again where they cost time.
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name eq "clk"} continue
    set bterm [$block findBTerm $name]
    set logic 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![regexp {^(SDF|DFF|ICG|BUF)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {[$box yMax] + 1000}]]]
    set stem [regsub -all {\W} $name _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
        -buffer_name port_buffer_$stem -net_name port_$stem
}
set_dont_touch [get_cells -quiet port_buffer_*]
global_placement -incremental -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v

# TIMING AT SS
foreach mode {func shift} {
    exec env MODE=$mode CORNER=ss [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
}
