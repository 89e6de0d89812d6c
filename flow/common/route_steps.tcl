# GLOBAL ROUTE
proc route_globally {} {
    set congestion $::build/reports/route_congestion.rpt
    if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
        error "global route overflows ($congestion): $message"
    }
}

# DETAILED ROUTE
# The route stops after 15 minutes with its markers left, which the router check counts.
proc route_in_detail {report} {
    set start [clock seconds]
    detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 900 -verbose 1 \
        {*}$::route_options
    expr {[clock seconds] - $start}
}

# FILL AND ROUTER CHECK
proc fill_and_check {report} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    drt::check_drc -output_file $report
    set markers 0
    set fh [open $report]
    foreach line [split [read $fh] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $fh
    return $markers
}

# CELL STATE
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# CHANGED NETS
# A net whose cells were added, resized or moved loses its wires, so that the router
# draws it again from new guides.
proc unroute_changed {block before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} { incr removed }
    }
    set nets {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    list $changed $removed [dict size $nets]
}

# UTILIZATION
proc row_utilization {block} {
    set cells 0
    set fill 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match FILLER* [$master getName]]} {
            incr fill
            continue
        }
        if {![string match TAPCELL* [$master getName]]} { incr cells }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    list $cells $fill [expr {100 * $cell_area / $row_area}]
}

# MODE CHECKS
proc check_modes {stage} {
    foreach mode {func shift} {
        foreach corner {ss ff} {
            exec env MODE=$mode CORNER=$corner STAGE=$stage \
                [info nameofexecutable] -exit $::flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
        }
    }
}
