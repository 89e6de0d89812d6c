set stage_corners ss
source [file dirname [info script]]/../flow/common/setup.tcl
set out $::env(HANDOFF_DIR)

read_db $build/6_eco.odb
stage_hook abstract

# CONSTRAINTS OF THE TIMING VIEWS
# The session is set up as the one that wrote the Liberty views: the functional
# constraints without driving cells, with their derates, extracted wires and the built
# tree.
set fh [open $root/constraints/${level}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fh] \n] {^\s*set_driving_cell\s}]
close $fh
set view_sdc $out/check/${level}_view_func.sdc
set fh [open $view_sdc w]
puts $fh [join $lines \n]
close $fh

# The top still has router markers, and its views were extracted with them kept.
set extraction_options {}
if {$level eq "estampie"} { set extraction_options -allow_connection_faults }

set abstract_views 1
read_constraints $view_sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
set clock_tree_built 1
read_constraints $view_sdc

# CLOCK OF EACH PORT
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set port_clocks [dict create]
foreach port $inputs {
    set ends [find_timing_paths -from $port -path_delay max]
    if {[llength $ends]} { dict set port_clocks [get_full_name $port] [get_property [[lindex $ends 0] target_clk] name] }
}
foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends]} { dict set port_clocks [get_full_name $port] [get_property [[lindex $ends 0] target_clk] name] }
}

# PORTS AT THE CLOCK EDGE
# With the external delays and the uncertainty at 0, a path's slack gives the port's own
# setup, hold or output delay. Inputs bound by set_max_delay alone get no input delay.
set_clock_uncertainty 0 [all_clocks]
set bounded {}
if {[info exists asynchronous_inputs]} { set bounded $asynchronous_inputs }
foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name] && $name ni $bounded} {
        set_input_delay 0 -clock [get_clocks [dict get $port_clocks $name]] $port
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name]} {
        set_output_delay 0 -clock [get_clocks [dict get $port_clocks $name]] $port
    }
}

# Outputs are timed at one outside load, at which the Liberty check reads the tables.
set output_load 5.0
set_load $output_load [all_outputs]

set fh [open $out/check/ss_ports.txt w]
foreach clock [all_clocks] {
    puts $fh [format "period %s %.3f" [get_property $clock name] [get_property $clock period]]
}
puts $fh "load [format %.3f $output_load]"
foreach port $inputs {
    set name [get_full_name $port]
    if {$name in $bounded} {
        puts $fh "bounded $name"
        continue
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $delay]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set slack [expr {[$end slack] * 1e12}]
        set value [expr {$check eq "setup" ? [$end target_clk_time] * 1e12 - $slack : -$slack}]
        puts $fh [format "%s %s %s %.3f" $check $name [get_property [$end target_clk] name] $value]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {check delay} {late max early min} {
        set ends [find_timing_paths -to $port -path_delay $delay]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        puts $fh [format "%s %s %s %.3f" $check $name [get_property [$end target_clk] name] \
            [expr {[$end data_arrival_time] * 1e12}]]
    }
}
close $fh
