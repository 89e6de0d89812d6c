set stage_corners tt
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/ir_steps.tcl

# DATABASE
read_ir_stage 4_shift.odb estampie_func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GRID RESISTANCE
# The kit gives M8 and M9 no figure, and the grid analysis stops without one (PSM-0021).
# They take M7's 0.401 ohm a square (12.53 ohm/um at its 0.032 um width).
set_layer_rc -layer M8 -resistance 1.0025e-02
set_layer_rc -layer M9 -resistance 1.0025e-02

# ACTIVITY
# The top's own nets switch as in the tile's stage. Each tile draws its virus power and
# each SRAM its fixed power on top of its Liberty power, which is how sign-off counts
# them, so the worst points fall where sign-off finds them.
set data_activity 0.17
set_power_activity -global -activity $data_activity
set supply 0.7
set scene [sta::find_corner tt]
set tile_power 35.0                 ;# mW, the tile's sign-off power
set fixed_power {fakeregfile_128x64 3.0 fakeram7_128x64 2.0}
set current [dict create]
set total_power 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set watts [lindex [sta::instance_power $cell $scene] end]
    if {$master eq "lane"} {
        set watts [expr {$tile_power * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner tt
    } elseif {[dict exists $fixed_power $master]} {
        set watts [expr {$watts + [dict get $fixed_power $master] * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner tt
    }
    dict set current [$inst getName] [expr {$watts / $supply}]
    set total_power [expr {$total_power + $watts}]
}

# SOURCES
# The bumps' landing points on M9, as the floorplan wrote them for sign-off.
file mkdir $build/ir
set fh [open $build/bump_sources.toml]
set net ""
set points [dict create VDD 0 VSS 0]
foreach line [split [read $fh] \n] {
    if {[regexp {^(VDD|VSS) = \[} $line -> net]} {
        set volts [expr {$net eq "VDD" ? $supply : 0.0}]
        set out($net) [open $build/ir/$net.vsrc w]
    } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        puts $out($net) [format "%.3f,%.3f,2.000,%.3f" $x $y $volts]
        dict incr points $net
    }
}
close $fh
dict for {net count} $points {
    if {$count == 0} { error "ir fix: no feed point of $net in $build/bump_sources.toml" }
    close $out($net)
}

# ANALYSIS
foreach net {VDD VSS} {
    set drops($net) [analyze $net $build/ir/${net}_before.csv]
    set first_drops($net) $drops($net)
    dict set before $net [worst_point $drops($net)]
    write_drops $drops($net) $build/reports/ir_before_$net.csv
}

# STRAP GEOMETRY
# Wires of a net on a layer that cross a box, as {centre low high} across their direction.
proc straps_in {net layer box} {
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
            if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
            if {$vertical} {
                lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire xMin] [$wire xMax]]
            } else {
                lappend found [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire yMin] [$wire yMax]]
            }
        }
    }
    lsort -integer -index 0 -unique $found
}

# New straps stand half a pitch from the old ones of the same net and keep a micron
# from the macro's edges, clear of its pin ends.
proc new_straps {net layer box low high} {
    set old [straps_in $net $layer $box]
    if {[llength $old] < 2} { return {} }
    set pitch [expr {[lindex $old 1 0] - [lindex $old 0 0]}]
    set half_width [expr {([lindex $old 0 2] - [lindex $old 0 1]) / 2}]
    set edge [ord::microns_to_dbu 1.0]
    set added {}
    foreach strap [list [list [expr {[lindex $old 0 0] - $pitch}]] {*}$old] {
        set centre [expr {[lindex $strap 0] + $pitch / 2}]
        if {$centre - $half_width < $low + $edge || $centre + $half_width > $high - $edge} continue
        lappend added [list $centre [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
    }
    return $added
}

set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via45 [$block findVia VIA45_1_2_58_58]
set via56 [$block findVia via5_6_120_288_1_2_58_322]
set via67 [$block findVia via6_7_544_288_3_2_340_80]
foreach via [list $via45 $via56 $via67] name {VIA45_1_2_58_58 via5_6_120_288_1_2_58_322 via6_7_544_288_3_2_340_80} {
    if {$via eq "NULL"} { error "ir fix: the grid has no via $name" }
}

# SRAM STRAPS
# The SRAMs are the top's worst points. An SRAM's current climbs from its M4 pins through
# M5 straps of 0.12 um and M6 straps of 0.288 um, at 2.16 and 4.32 um a pair, and on the
# routed top these two layers held 3.5 of the 20.8 mV at the worst macro. An SRAM at the
# worst point gets a second set of both, half a pitch from the first.
proc strap_sram {inst} {
    global block m5 m6 via45 via56 via67 added_wires added_vias
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set db_net [$block findNet $net]
        set swire [odb::dbSWire_create $db_net ROUTED]
        set m5_old [straps_in $net M5 $box]
        set m6_old [straps_in $net M6 $box]
        set m5_new [new_straps $net M5 $box [$box xMin] [$box xMax]]
        set m6_new [new_straps $net M6 $box [$box yMin] [$box yMax]]
        foreach strap $m5_new {
            odb::dbSBox_create $swire $m5 [lindex $strap 1] [$box yMin] [lindex $strap 2] [$box yMax] STRIPE
            incr added_wires
        }
        foreach strap $m6_new {
            odb::dbSBox_create $swire $m6 [$box xMin] [lindex $strap 1] [$box xMax] [lindex $strap 2] STRIPE
            incr added_wires
        }

        # M4 pins to the new M5 straps
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $db_net} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "M4"} continue
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                foreach strap $m5_new {
                    if {[lindex $strap 1] < [$rect xMin] || [lindex $strap 2] > [$rect xMax]} continue
                    odb::dbSBox_create $swire $via45 [lindex $strap 0] $y STRIPE
                    incr added_vias
                }
            }
        }

        # M5 to M6 wherever a new strap crosses one of its net
        foreach x_strap [concat $m5_old $m5_new] {
            foreach y_strap [concat $m6_old $m6_new] {
                if {$x_strap ni $m5_new && $y_strap ni $m6_new} continue
                odb::dbSBox_create $swire $via56 [lindex $x_strap 0] [lindex $y_strap 0] STRIPE
                incr added_vias
            }
        }

        # New M6 straps up to the M7 straps over the macro
        foreach x_strap [straps_in $net M7 $box] {
            if {[lindex $x_strap 1] < [$box xMin] || [lindex $x_strap 2] > [$box xMax]} continue
            foreach y_strap $m6_new {
                odb::dbSBox_create $swire $via67 [lindex $x_strap 0] [lindex $y_strap 0] STRIPE
                incr added_vias
            }
        }
    }
}

# FIX
# Each round straps the SRAM at the worst point of either net and solves both nets
# again. The fix stops when the worst point is a strapped SRAM or another cell, since
# the rest of its drop is then in the mesh above. The drop to the die's ends grows
# with the share of the tiles and SRAMs there, and M8 and M9 are at the most that the
# rules allow.
set added_wires 0
set added_vias 0
set strapped {}
while 1 {
    set order [lsort -real -decreasing -index 1 [list \
        [list VDD [lindex [worst_point $drops(VDD)] 3]] [list VSS [lindex [worst_point $drops(VSS)] 3]]]]
    set net [lindex $order 0 0]
    set worst [worst_point $drops($net)]
    set inst [$block findInst [lindex $worst 0]]
    if {![dict exists $fixed_power [[$inst getMaster] getName]] || [$inst getName] in $strapped} {
        puts [format "ir fix: %s %.2f mV at %s, stop" $net [expr {[lindex $worst 3] * 1e3}] [lindex $worst 0]]
        break
    }
    puts [format "ir fix: %s %.2f mV at %s, strapped" $net [expr {[lindex $worst 3] * 1e3}] [lindex $worst 0]]
    strap_sram $inst
    lappend strapped [$inst getName]
    foreach net {VDD VSS} {
        set drops($net) [analyze $net $build/ir/${net}_round.csv]
    }
}
puts "ir fix: [llength $strapped] SRAMs strapped, $added_wires straps and $added_vias vias added"

# ANALYSIS AFTER
foreach net {VDD VSS} {
    set drops($net) [analyze $net $build/ir/${net}_after.csv]
    dict set after $net [worst_point $drops($net)]
    write_drops $drops($net) $build/reports/ir_after_$net.csv
}
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
write_db $build/4_ir.odb
write_def $build/4_ir.def

# REPORT
set report [open $build/reports/ir_fix.rpt w]
puts $report [format "power             %.1f mW at TT, data activity %s, tiles at %s mW" \
    [expr {$total_power * 1e3}] $data_activity $tile_power]
puts $report "sources           bump landing points on M9"
foreach net {VDD VSS} {
    puts $report [format "%s before        %s" $net [point_text [dict get $before $net]]]
    puts $report [format "%s after         %s" $net [point_text [dict get $after $net]]]
}
puts $report [format "share             %.2f mV (1.44%%)" [expr {0.0144 * $supply * 1e3}]]
puts $report "strapped          [llength $strapped] SRAMs, $added_wires straps on M5 and M6, $added_vias vias"
puts $report ""
puts $report [format "%-24s %11s %10s %11s %10s" sram vdd_before vdd_after vss_before vss_after]
foreach name $strapped {
    set figures {}
    foreach net {VDD VSS} {
        foreach table [list $first_drops($net) $drops($net)] {
            lappend figures [expr {[lindex [dict get $table $name] 2] * 1e3}]
        }
    }
    puts $report [format "%-24s %11.2f %10.2f %11.2f %10.2f" $name {*}$figures]
}
close $report
write_maps $before
