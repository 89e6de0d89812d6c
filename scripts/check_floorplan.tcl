set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/plan.tcl
set platform $env(PLATFORM_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$env(LEVEL) eq "estampie"} {
    read_lef [file dirname $env(DEF)]/../lane/lane.lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }

# UTILIZATION
set core_xmin 1e12; set core_ymin 1e12; set core_xmax -1e12; set core_ymax -1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_xmin [expr {min($core_xmin, [$box xMin])}]
    set core_ymin [expr {min($core_ymin, [$box yMin])}]
    set core_xmax [expr {max($core_xmax, [$box xMax])}]
    set core_ymax [expr {max($core_ymax, [$box yMax])}]
}
set core_area [expr {[um [expr {$core_xmax - $core_xmin}]] * [um [expr {$core_ymax - $core_ymin}]]}]
if {$env(LEVEL) eq "estampie"} {
    set core_area [expr {[um [$die dx]] * [um [$die dy]]}]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
lassign [plan utilization_band] low high
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# MACROS
# Each SRAM must keep its halo free of cells and have its pin edge face the pin edge of
# a neighbour across a shared channel, which the planned orientations give. The two tag
# macros of a column face each other across their channel at different heights, so
# the neighbour need not overlap in y.
proc pin_side {inst} {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    set west [expr {$sum / $count < [$master getWidth] / 2.0}]
    switch [$inst getOrient] {
        R0 - MX { return [expr {$west ? "west" : "east"}] }
        MY - R180 { return [expr {$west ? "east" : "west"}] }
        default { return "none" }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[regexp {^fake} [[$inst getMaster] getName]]} { lappend macros $inst }
}
if {[llength $macros]} {
    set halo [expr {round([plan macro_halo] * $dbu)}]
    set channel [expr {round(max([spine ds_channel], [spine tag_channel]) * $dbu)}]
    foreach macro $macros {
        set box [$macro getBBox]
        set side [pin_side $macro]
        if {$side eq "none"} {
            fault "[$macro getName]: orientation [$macro getOrient] puts its pins on a horizontal edge"
            continue
        }
        set facing 0
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            set other_side [pin_side $other]
            if {$side eq "west" && $other_side eq "east"} {
                set gap [expr {[$box xMin] - [$other_box xMax]}]
            } elseif {$side eq "east" && $other_side eq "west"} {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            } else {
                continue
            }
            if {$gap > 0 && $gap <= $channel} { set facing 1 }
        }
        if {!$facing} {
            fault "[$macro getName]: pins on the $side edge face no pin channel shared with another macro"
        }
        set xmin [expr {[$box xMin] - $halo}]
        set xmax [expr {[$box xMax] + $halo}]
        set ymin [expr {[$box yMin] - $halo}]
        set ymax [expr {[$box yMax] + $halo}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $xmin && [$cell xMin] < $xmax && [$cell yMax] > $ymin && [$cell yMin] < $ymax} {
                fault "[$macro getName]: cell [$inst getName] inside the keep-out"
                break
            }
        }
    }
}

# PINS
proc planned_side {name} {
    if {$::env(LEVEL) eq "lane"} { return [plan pin_side] }
    foreach {pattern side} [plan pin_sides] {
        if {[string match $pattern $name]} { return $side }
    }
    return "any"
}

set top_level [[$tech findLayer [plan top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set sides {}
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    set planned [planned_side $name]
    if {$planned ne "any" && $planned ni $sides} {
        fault "pin $name is on [expr {[llength $sides] ? $sides : {no edge}}], planned $planned"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin $name on [[$shape getTechLayer] getName], above [plan top_layer]"
            }
        }
    }
}

# SIGNAL LAYERS
# The routed wires are read from the NETS section of the DEF, since the database gives
# their shapes only through a decoder.
set fh [open $env(DEF)]
set in_nets 0
set net_name ""
set high_nets {}
while {[gets $fh line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > $top_level && [lsearch -exact $high_nets $net_name] < 0} {
            lappend high_nets $net_name
            if {[llength $high_nets] <= 5} {
                fault "net $net_name routed on $layer, above [plan top_layer]"
            }
        }
    }
}
close $fh
if {[llength $high_nets] > 5} { fault "[expr {[llength $high_nets] - 5}] more nets above [plan top_layer]" }

# SCAN FLOPS
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} continue
    set exempt 0
    foreach pattern [plan scan_exempt] {
        if {[string match $pattern [$inst getName]]} { set exempt 1 }
    }
    if {!$exempt} {
        incr plain
        if {$plain <= 5} { fault "flop [$inst getName] is a plain $master" }
    }
}
if {$plain > 5} { fault "[expr {$plain - 5}] more plain flops" }

# CHANNELS
if {$env(LEVEL) eq "estampie"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane"} { lappend tiles $inst }
    }
    foreach tile $tiles {
        set box [$tile getBBox]
        set next ""
        foreach other $tiles {
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMin] < [$box xMax]} continue
            if {$next eq "" || [$other_box xMin] < [[$next getBBox] xMin]} { set next $other }
        }
        if {$next eq ""} continue
        set gap [um [expr {[[$next getBBox] xMin] - [$box xMax]}]]
        if {$gap > [plan channel_max]} {
            fault [format "channel of %.2f um between [$tile getName] and [$next getName]" $gap]
        }
    }
}

# SUPPLY PINS
# Every supply pin of every instance, taps, macros and tiles included, is on a net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$unconnected < 5} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
            incr unconnected
        }
    }
}
if {$unconnected > 5} { fault "[expr {$unconnected - 5}] more supply pins are on no net" }

# VERDICT
puts [format "$env(LEVEL): utilization %.3f, %d macros, %d pins" \
    $utilization [llength $macros] [llength [$block getBTerms]]]
if {[llength $faults]} {
    foreach text $faults { puts "FAIL $text" }
    exit 1
}
puts "floorplan check passed"
