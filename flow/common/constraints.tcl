# CONSTRAINT READING
# A query in the constraints that finds nothing is an error, so that a port or pin
# renamed in the RTL cannot silently drop an exception or a budget.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$status} { error "$file: $message" }
}

# CONSTRAINT CHECK
# Every input, output and register must be timed, with two exceptions. The inputs in
# asynchronous_inputs carry no input delay, only a set_max_delay bound, and the
# outputs in unstitched_outputs have no timed path until their chains are stitched
# after placement.
proc check_constraints {report} {
    check_setup -verbose > $report
    set allowed {}
    if {[info exists ::asynchronous_inputs]} { set allowed $::asynchronous_inputs }
    set unstitched {}
    if {[dict exists $::plan($::env(LEVEL)) unstitched_outputs]} { set unstitched [plan unstitched_outputs] }
    set fh [open $report]
    set lines [split [read $fh] \n]
    close $fh
    set faults {}
    set section ""
    set skipped 0
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*missing set_input_delay*" $section]
                && ![string match "*unconstrained endpoint*" $section]} {
                lappend faults $section
            }
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*missing set_input_delay*" $section] && $name ni $allowed} {
            lappend faults "input $name has no input delay"
        }
        if {[string match "*unconstrained endpoint*" $section]} {
            set listed 0
            foreach pattern $unstitched {
                if {[string match $pattern $name]} { set listed 1 }
            }
            if {$listed} { incr skipped } else { lappend faults "endpoint $name is unconstrained" }
        }
    }
    if {[llength $faults]} {
        error "constraint check failed ($report): [join $faults {; }]"
    }
    puts "constraint check: clean, $skipped unstitched scan outputs"
}

# BOTH MODES
# Repairs behind the tree see func and shift at once, so that hold padded in one mode
# leaves setup of the other alone.
proc read_both_modes {} {
    global root level corners liberty_files
    set_mode shift
    read_constraints $root/constraints/${level}_shift.sdc
    set_mode func
    foreach corner $corners {
        define_scene func_$corner -mode func -liberty [dict get $liberty_files $corner]
    }
    read_constraints $root/constraints/${level}_func.sdc
}
