source [file dirname [info script]]/../common/setup.tcl

read_db $build/6_eco.odb
stage_hook abstract

if {![info exists ::env(CORNER)]} {
    # LEF VIEW
    write_abstract_lef $build/lane.lef

    # M7 OBSTRUCTION
    # The obstruction on M7 is left out, because it also covers the gaps between the
    # supply pins, and the top routes over the tile on M7.
    set fh [open $build/lane.lef]
    set lines [split [read $fh] \n]
    close $fh
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "M7"}] }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
        if {!$skip} { lappend kept $line }
    }

    # M5 PIN BANDS
    # Between the pin edges and the ends of the tile's M5 straps the tile has only
    # minimum-width M5, so that part of the obstruction is given a design rule width of
    # 0.024 um. Drawn as large rectangles over the pins, it would hold a wire on an M5 pin
    # to the wide-metal spacing of 0.072 um, which no pin at the 0.096 um pitch can meet.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set strap_bottom {}
    set strap_top {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                lappend strap_bottom [$box yMin]
                lappend strap_top [$box yMax]
            }
        }
    }
    set wide_spacing 0.072
    set tile_height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set band_south [expr {double([tcl::mathfunc::min {*}$strap_bottom]) / $dbu - $wide_spacing}]
    set band_north [expr {double([tcl::mathfunc::max {*}$strap_top]) / $dbu + $wide_spacing}]
    puts [format "abstract: M5 pin bands below %.3f and above %.3f um" $band_south $band_north]

    # Obstruction that lies wholly within a pin is left out. The abstract writer covers
    # the lower part of the clk pin with such a piece, ending 1 nm beyond the top's wire
    # on it, and the router check of sign-off then reads an end-of-line keep-out between
    # the two.
    set die [$block getDieArea]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                lappend pin_boxes [list [expr {double([$box xMin] - [$die xMin]) / $dbu}] \
                    [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
                    [expr {double([$box xMax] - [$die xMin]) / $dbu}] \
                    [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
            }
        }
    }
    set grain 1e-6
    set dropped 0

    # M5 OBSTRUCTION REWRITE
    set lines $kept
    set kept {}
    set in_obs 0
    set layer {}
    set narrow {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer eq "M5"} continue
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            if {[llength $narrow]} {
                lappend kept "    LAYER M5 DESIGNRULEWIDTH 0.024 ;" {*}$narrow
            }
            set in_obs 0
            set layer {}
        }
        if {$in_obs && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 - $grain && $y0 >= $py0 - $grain && $x1 <= $px1 + $grain && $y1 <= $py1 + $grain} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr dropped
                continue
            }
            set pieces {}
            foreach {from to} [list 0.0 $band_south $band_north $tile_height] {
                set bottom [expr {max($y0, $from)}]
                set top [expr {min($y1, $to)}]
                if {$top > $bottom} { lappend narrow [format "     RECT  %g %g %g %g ;" $x0 $bottom $x1 $top] }
            }
            set bottom [expr {max($y0, $band_south)}]
            set top [expr {min($y1, $band_north)}]
            if {$top > $bottom} { lappend pieces [format "     RECT  %g %g %g %g ;" $x0 $bottom $x1 $top] }
            if {[llength $pieces] && ![info exists wide_open]} {
                lappend kept "    LAYER M5 ;"
                set wide_open 1
            }
            lappend kept {*}$pieces
            continue
        }
        lappend kept $line
    }

    puts "abstract: $dropped M5 obstruction pieces within pins left out"

    set fh [open $build/lane.lef w]
    puts -nonewline $fh [join $kept \n]
    close $fh

    # The timing views come from one session for each corner, because a session with
    # several corners loaded writes the slow clock-to-output into every view.
    foreach corner {ss tt ff} {
        exec env CORNER=$corner [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
    }
} else {
    # TIMING VIEW
    set abstract_views 1
    read_constraints $root/constraints/lane_func.sdc
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set clock_tree_built 1
    read_constraints $root/constraints/lane_func.sdc
    write_timing_model -corner $::env(CORNER) -library_name lane_$::env(CORNER) -cell_name lane \
        $build/lane_$::env(CORNER).lib
}
