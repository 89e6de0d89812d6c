# STAGE INPUT
# Both fix stages read the placed database with the func constraints, before and after
# the clock tree is marked built, and estimate parasitics from placement.
proc read_ir_stage {database constraints} {
    read_db $::build/$database
    set_routing_layers -signal M2-[plan top_layer]
    stage_hook ir
    read_constraints $::root/constraints/$constraints
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $::root/constraints/$constraints
}

# GRID ANALYSIS
# Drops are kept by instance as {x y drop}, in um and volts. The drop of VSS is its rise
# above ground.
proc analyze {net file} {
    analyze_power_grid -net $net -corner tt -vsrc $::build/ir/$net.vsrc -voltage_file $file
    set drops [dict create]
    set fh [open $file]
    gets $fh
    while {[gets $fh line] >= 0} {
        lassign [split $line ,] name - - x y volts
        set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
        dict set drops $name [list $x $y $drop]
    }
    close $fh
    return $drops
}

proc worst_point {drops} {
    set worst {"" 0 0 -1}
    dict for {name point} $drops {
        if {[lindex $point 2] > [lindex $worst 3]} { set worst [list $name {*}$point] }
    }
    return $worst
}

# Each row carries the cell current of the stage, in uA.
proc write_drops {drops file} {
    set out [open $file w]
    puts $out "instance,master,x_um,y_um,drop_mv,current_ua"
    dict for {name point} $drops {
        lassign $point x y drop
        set master [[[$::block findInst $name] getMaster] getName]
        set amps [expr {[dict exists $::current $name] ? [dict get $::current $name] : 0.0}]
        puts $out [format "%s,%s,%.4f,%.4f,%.4f,%.3f" $name $master $x $y [expr {$drop * 1e3}] [expr {$amps * 1e6}]]
    }
    close $out
}

proc point_text {point} {
    lassign $point name x y drop
    format "%.2f mV (%.3f%%) at %s (%.2f, %.2f)" [expr {$drop * 1e3}] [expr {100 * $drop / $::supply}] $name $x $y
}

# MAPS
# Both maps of a net share the colour scale of the map before the fix.
proc write_maps {before} {
    set die [[ord::get_db_block] getDieArea]
    foreach net {VDD VSS} {
        set top [format %.3f [expr {[lindex [dict get $before $net] 3] * 1e3}]]
        foreach when {before after} {
            exec python3 $::root/scripts/ir_map.py $::build/reports/ir_${when}_$net.csv \
                $::build/reports/ir_${when}_$net.png --label $net --range 0 $top \
                --die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] >@ stdout 2>@ stderr
        }
    }
}
