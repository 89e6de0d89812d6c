set top $::env(TOP)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LIBRARIES
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DONT USE
# DFFHQx4 has no scan twin. Without it the flops map to DFFHQN, which the floorplan
# stage swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# SETTINGS
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
proc read_file_list {list} {
    set base [file dirname $list]
    set files {}
    set includes {}
    foreach line [split [read [set fh [open $list]]] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
            lappend includes {*}[split [string trimright $dir +] +]
            continue
        }
        if {![file exists $line] && [file exists $base/$line]} { set line $base/$line }
        lappend files $line
    }
    close $fh
    return [list $files $includes]
}

set options [list -top $top]
set sources {}
foreach list $::env(FILELISTS) {
    lassign [read_file_list $list] files includes
    foreach dir $includes { lappend options -include $dir }
    foreach file $files { if {$file ni $sources} { lappend sources $file } }
}
foreach box $::env(BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
file delete -force $::env(STAGES)
synthesize -effort medium -stages $::env(STAGES)
write_netlist $build/1_synth.v

# REPORTS
report_results > $build/reports/synth_results.rpt
report_estimate -path_count 4 > $build/reports/synth_paths.rpt
report_cell_usage > $build/reports/synth_usage.rpt
report_checks -path_count 20 > $build/reports/synth_checks.rpt

set cells [get_cells *]
set macros [get_cells -filter "is_macro == true"]
set registers {}
foreach cell [all_registers -cells] {
    if {$cell ni $macros} { lappend registers $cell }
}
set area 0.0
foreach cell $cells {
    set cell_area [get_property $cell area]
    if {[string is double -strict $cell_area]} { set area [expr {$area + $cell_area}] }
}
set out [open $build/reports/synth_cells.rpt w]
puts $out [format "%-24s %10s" level $top]
puts $out [format "%-24s %10d" cells [llength $cells]]
puts $out [format "%-24s %10d" registers [llength $registers]]
puts $out [format "%-24s %10d" macros_and_blocks [llength $macros]]
puts $out [format "%-24s %10.1f" cell_area_um2 $area]
if {[info exists ::env(BLOCK_REPORT)] && [file exists $::env(BLOCK_REPORT)]} {
    set fh [open $::env(BLOCK_REPORT)]
    set block [dict create]
    foreach line [split [read $fh] \n] {
        if {[llength $line] == 2} { dict set block {*}$line }
    }
    close $fh
    set copies $::env(BLOCK_COPIES)
    set block_cells [dict get $block cells]
    set block_registers [dict get $block registers]
    puts $out [format "%-24s %10d" block_copies $copies]
    puts $out [format "%-24s %10d" cells_total [expr {[llength $cells] - $copies + $copies * $block_cells}]]
    puts $out [format "%-24s %10d" registers_total [expr {[llength $registers] + $copies * $block_registers}]]
}
close $out
