set stage_corners ss
source [file dirname [info script]]/../flow/common/setup.tcl
set out $::env(HANDOFF_DIR)

read_db $build/6_eco.odb
stage_hook abstract

# CONSTRAINTS OF THE TIMING VIEWS
# The session is set up as the one that wrote the Liberty views: no driving cells, the
# functional constraints with their derates, extracted wires and the built tree.
set abstract_views 1
read_constraints $root/constraints/${level}_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_constraints $root/constraints/${level}_func.sdc

# PORTS AT THE CLOCK EDGE
# With the external delays and the uncertainty at 0, a path's slack gives the port's
# own figure directly: the setup time is the period less the setup slack, the hold time
# the negated hold slack, and an output's delay from the clock pin its arrival.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
# Outputs are timed at one outside load, at which the Liberty check reads the tables.
set output_load 5.0
set_load $output_load [all_outputs]

set fh [open $out/check/${level}_ss_ports.txt w]
puts $fh "period [format %.3f $period]"
puts $fh "load [format %.3f $output_load]"
foreach port $inputs {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $delay]
        if {![llength $ends]} continue
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $fh [format "%s %s %.3f" $check $name $value]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {check delay} {late max early min} {
        set ends [find_timing_paths -to $port -path_delay $delay]
        if {![llength $ends]} continue
        puts $fh [format "%s %s %.3f" $check $name [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]]
    }
}
close $fh
