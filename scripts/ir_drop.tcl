set stage_corners tt
source [file dirname [info script]]/../flow/common/setup.tcl

set out_dir $::env(IR_OUT)
set window $::env(IR_WINDOW)
set vcd_dir $::env(IR_VCD_DIR)
set scope_root $::env(IR_SCOPE)
set supply $::env(IR_SUPPLY)
set least_annotated 0.95            ;# share of pins with activity of their own
file mkdir $out_dir

# DATABASE
read_db $::env(IR_DB)
set block [ord::get_db_block]

# LAYER STEPS
# IR_LAYERS names routing layers from the top down. After the map, the top's worst cell
# of each net is solved again with one more of them, and the cut layer under it, made
# ideal at each step, so that each step's fall is the drop that lies in the layer it
# adds. A name that is no routing layer fails here, before any solve.
set layer_steps {}
if {[info exists ::env(IR_LAYERS)] && [string trim $::env(IR_LAYERS)] ne ""} {
    if {$level ne "estampie"} { error "IR_LAYERS serves the top only" }
    foreach name $::env(IR_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "IR_LAYERS: $name is no routing layer" }
        lappend layer_steps [list $name [[$layer getLowerLayer] getName]]
    }
}
set clock_tree_built 1
read_constraints $root/constraints/${level}_func.sdc

# SUPPLY PINS
# Buffers that the top's clock-tree stage inserts (sram_*_clock_buffer) come without
# supply connections, and the grid analysis drops the current of such a cell. The global
# connections are applied again here, in this session only.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} {
    global_connect
    puts "IR note: $open_pins supply pins had no net and were joined by global_connect"
}

# PARASITICS
# A layout without wires, such as the top's clock-tree layout mapped ahead of routing,
# has its nets estimated from the placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# GRID RESISTANCE
# setRC.tcl stops at M7, and the grid analysis stops without M8 and M9 (PSM-0021). The
# kit gives them no figure, so they take M7's 0.401 ohm a square (12.53 ohm/um at its
# 0.032 um width), as sign-off does. The extraction rules' 8.4 and 8.9 ohm/um read the
# top's drop 11 to 16% low on these layers.
set_layer_rc -layer M8 -resistance 1.0025e-02
set_layer_rc -layer M9 -resistance 1.0025e-02

# FEED POINTS
# A tile is fed along its M7 pins, as the top's straps land on them, by squares a micron
# apart and at least a micron wide so that they cover the whole pin. The top is fed where
# the bumps land on its M9 straps.
proc pin_feeds {net volts file} {
    set fh [open $file w]
    set count 0
    foreach term [[$::block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set size [expr {max(1.0, [ord::dbu_to_microns [$box getDX]])}]
                set y_end [ord::dbu_to_microns [$box yMax]]
                for {set y [ord::dbu_to_microns [$box yMin]]} {$y <= $y_end} {set y [expr {$y + 1.0}]} {
                    puts $fh [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
                    incr count
                }
            }
        }
    }
    close $fh
    if {$count == 0} { error "$net has no M7 pin to feed" }
}

# A bump feed point must land on an M9 wire of its own net, or the grid would be fed
# through whatever metal happens to lie under it.
proc check_feeds {net file} {
    set boxes {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    ord::dbu_to_microns $value
                }]
            }
        }
    }
    set fh [open $file]
    set count 0
    foreach line [split [read $fh] \n] {
        if {[string trim $line] eq ""} continue
        lassign [split $line ,] x y
        set landed 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set landed 1; break }
        }
        if {!$landed} { error "feed point [string trim $x] [string trim $y] of $net lands on no M9 wire of $net" }
        incr count
    }
    close $fh
    if {$count == 0} { error "no feed point for $net in $file" }
    puts "IR feeds $net: $count points on M9"
}

foreach net {VDD VSS} volts [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner tt
    if {$level eq "lane"} {
        set feeds($net) $out_dir/lane_$net.vsrc
        pin_feeds $net $volts $feeds($net)
    } else {
        set feeds($net) $::env(IR_FEEDS)/$net.vsrc
        check_feeds $net $feeds($net)
    }
}

# FIXED POWERS
# An SRAM draws the fixed power of the sign-off limits on top of its Liberty power under
# the window's activity, which is set once that is read. Each tile of the top draws what
# its own map of the same window found.
set fixed_watts 0.0
set sram_watts [dict create]

# IR_SRAM_POWER=fixed drops the Liberty share, which gives the required count of 3 mW a
# 1R1W and 2 mW a single-port macro.
set sram_power liberty
if {[info exists ::env(IR_SRAM_POWER)]} { set sram_power $::env(IR_SRAM_POWER) }
if {$sram_power ni {liberty fixed}} { error "IR_SRAM_POWER must be liberty or fixed, not $sram_power" }
if {$level eq "estampie"} {
    set fh [open $::env(IR_FEEDS)/macros.tsv]
    set macro_watts [dict create]
    foreach line [lrange [split [string trim [read $fh]] \n] 1 end] {
        lassign [split $line \t] master watts
        dict set macro_watts $master $watts
    }
    close $fh
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "lane"} {
            set file $out_dir/$name.power
            if {![file exists $file]} { error "no power of $name in $window ($file)" }
            set fh [open $file]
            set watts [string trim [read $fh]]
            close $fh
        } elseif {[dict exists $macro_watts $master]} {
            set watts [dict get $macro_watts $master]
            dict set sram_watts $name $watts
            set fixed_watts [expr {$fixed_watts + $watts}]
            continue
        } else {
            continue
        }
        set_pdnsim_inst_power -inst $name -power $watts -corner tt
        set fixed_watts [expr {$fixed_watts + $watts}]
    }
}

# ACTIVITY
proc read_activity {vcd scope} {
    read_vcd -nets -scope $scope $vcd
    sta::redirect_string_begin
    report_activity_annotation
    set report [sta::redirect_string_end]
    set annotated 0
    set unannotated 0
    foreach line [split $report \n] {
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
            incr unannotated $count
        } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
        }
    }
    set total [expr {$annotated + $unannotated}]
    if {$total == 0} { error "no pin counts in the activity report of $vcd" }
    set share [expr {double($annotated) / $total}]
    puts [format "IR activity: %d of %d pins annotated (%.1f%%) from %s" $annotated $total \
        [expr {100 * $share}] $vcd]
    if {$share < $::least_annotated} {
        error [format "only %.1f%% of the pins have activity from %s" [expr {100 * $share}] $vcd]
    }
    return $share
}

# DROPS
# The voltage file gives each cell's supply pin. A drop is the fall below the supply on
# VDD and the rise above ground on VSS, written in mV with the worst point kept.
proc write_drops {net volts_file drops_file} {
    set fh [open $volts_file]
    gets $fh
    set out [open $drops_file w]
    puts $out "instance,master,x_um,y_um,drop_mv"
    set worst {-1 "" 0 0}
    set count 0
    while {[gets $fh line] >= 0} {
        lassign [split $line ,] name - - x y volts
        set drop [expr {1e3 * ($net eq "VDD" ? $::supply - $volts : $volts)}]
        set inst [$::block findInst $name]
        set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        puts $out [format "%s,%s,%.4f,%.4f,%.4f" $name $master $x $y $drop]
        if {$drop > [lindex $worst 0]} { set worst [list $drop $name $x $y] }
        incr count
    }
    close $fh
    close $out
    if {$count == 0} { error "no pin voltages in $volts_file" }
    return $worst
}

# MAPS
set die [$block getDieArea]
set die_um [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if {$level eq "lane"} {
    set runs [lmap name $::env(IR_INSTANCES) { list $name $vcd_dir/$name.vcd $scope_root/$name }]
} else {
    set runs [list [list estampie $vcd_dir/[lindex [split $scope_root /] end].vcd $scope_root]]
}
set results [open $out_dir/${level}_results.tsv w]
puts $results "instance\twindow\tnet\tworst_mv\tx_um\ty_um\tcell\tpower_mw\tannotated\tparasitics\tdie_um\tlayout"
foreach run $runs {
    lassign $run name vcd scope
    set share [read_activity $vcd $scope]
    set cell_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
    dict for {sram watts} $sram_watts {
        set liberty_watts [lindex [sta::instance_power [get_cells $sram] [sta::cmd_scene]] 3]
        if {$sram_power eq "fixed"} {
            set cell_watts [expr {$cell_watts - $liberty_watts}]
            set liberty_watts 0.0
        }
        set_pdnsim_inst_power -inst $sram -power [expr {$liberty_watts + $watts}] -corner tt
    }
    set watts [expr {$cell_watts + $fixed_watts}]
    set fh [open $out_dir/$name.power w]
    puts $fh $watts
    close $fh
    puts [format "IR power %s %s: %.2f mW, %.2f mW of it fixed" $name $window \
        [expr {1e3 * $watts}] [expr {1e3 * $fixed_watts}]]
    report_power > $out_dir/${name}_power.rpt
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -corner tt -vsrc $feeds($net) -voltage_file $out_dir/${name}_${net}_volts.csv
        lassign [write_drops $net $out_dir/${name}_${net}_volts.csv $out_dir/${name}_${net}.csv] drop cell x y
        file delete $out_dir/${name}_${net}_volts.csv
        puts [format "IR %s %s %s: worst %.3f mV at %s (%.2f, %.2f um)" $name $window $net $drop $cell $x $y]
        set worst_cell($net) [list $cell $drop]
        puts $results [join [list $name $window $net [format %.4f $drop] $x $y $cell \
            [format %.3f [expr {1e3 * $watts}]] [format %.4f $share] $parasitics $die_um \
            [file tail $::env(IR_DB)]] \t]
    }
}
close $results

# LAYER SHARES
proc cell_drop {net volts_file cell} {
    set fh [open $volts_file]
    gets $fh
    while {[gets $fh line] >= 0} {
        lassign [split $line ,] name - - - - volts
        if {$name eq $cell} {
            close $fh
            return [expr {1e3 * ($net eq "VDD" ? $::supply - $volts : $volts)}]
        }
    }
    close $fh
    error "no voltage of $cell in $volts_file"
}

if {[llength $layer_steps]} {
    set ideal_ohms 1e-9
    set out [open $out_dir/estampie_layers.tsv w]
    puts $out "net\tcell\tlayers_ideal\tdrop_mv\tin_layer\tshare_mv"
    foreach net {VDD VSS} {
        lassign $worst_cell($net) cell drop
        set previous($net) $drop
        puts $out [join [list $net $cell none [format %.3f $drop] - -] \t]
    }
    set ideal {}
    set changed 0
    foreach step $layer_steps {
        lassign $step name cut
        set_layer_rc -layer $name -resistance $ideal_ohms
        set_layer_rc -via $cut -resistance $ideal_ohms
        lappend ideal $name
        foreach net {VDD VSS} {
            set file $out_dir/layers_${net}_volts.csv
            analyze_power_grid -net $net -corner tt -vsrc $feeds($net) -voltage_file $file
            set cell [lindex $worst_cell($net) 0]
            set drop [cell_drop $net $file $cell]
            file delete $file
            set share [expr {$previous($net) - $drop}]
            if {$share < -1e-3} {
                error [format "IR layers: %s rose by %.3f mV at %s with %s ideal" $net [expr {-$share}] $cell $name]
            }
            if {abs($share) > 1e-3} { set changed 1 }
            puts [format "IR layers %s: %.3f mV at %s with %s ideal, %.3f mV in %s and %s" \
                $net $drop $cell [join $ideal ,] $share $name $cut]
            puts $out [join [list $net $cell [join $ideal ,] [format %.3f $drop] "$name+$cut" [format %.3f $share]] \t]
            set previous($net) $drop
        }
    }
    foreach net {VDD VSS} {
        puts $out [join [list $net [lindex $worst_cell($net) 0] [join $ideal ,] - below \
            [format %.3f $previous($net)]] \t]
    }
    close $out
    if {!$changed} { error "IR layers: no ideal layer changed the drop, so the solve did not take the resistances" }
}
