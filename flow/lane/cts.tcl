set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/3_place.odb
read_constraints $root/constraints/lane_func.sdc
set_routing_layers -signal M2-[plan top_layer]
set cts_options {}
set hold_repair_options {}
stage_hook cts

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which the tree has
# just set, so the constraints are read again, now for both modes.
estimate_parasitics -placement
set clock_tree_built 1
read_both_modes

# SCAN ORDER BY LEAF
# The chains are ordered again by clock leaf, because the stitch by location left most
# shift paths across two branches, whose derates cost them their hold.
source $flow_dir/common/scan_order.tcl
set block [ord::get_db_block]
set chains {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} { lappend chains $chain }
set scan_order [order_chains_by_leaf $chains]
set scan_flops [llength [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {[dict get $scan_order flops] != $scan_flops} {
    error "the chains hold [dict get $scan_order flops] of $scan_flops scan flops"
}
estimate_parasitics -placement

# HOLD ENDS BY GROUP
proc hold_groups {report title} {
    set margin [plan hold_margin]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set end [get_full_name [$path_end endpoint]]
        set start [get_full_name [$path_end startpoint]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 1]} {
            dict set worst $end [list $start $slack]
        }
    }
    set groups [dict create]
    foreach group {sram_inputs scan link_ports internal} { dict set groups $group {0 0 ""} }
    dict for {end figures} $worst {
        lassign $figures start slack
        if {[regexp {^(ds0_rdata|ds1_rdata|tag_rdata)\[} $start]} {
            set group sram_inputs
        } elseif {[string match */SI $end]} {
            set group scan
        } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
            set group link_ports
        } else {
            set group internal
        }
        lassign [dict get $groups $group] missing within low
        if {$slack < 0} { incr missing } else { incr within }
        if {$low eq "" || $slack < $low} { set low $slack }
        dict set groups $group [list $missing $within $low]
    }
    set out [open $report a]
    puts $out "$title"
    puts $out [format "  %-12s %8s %14s %10s" group missing "within_${margin}ps" worst_ps]
    dict for {group figures} $groups {
        lassign $figures missing within low
        if {$low eq ""} { set low - } else { set low [format %.1f $low] }
        puts $out [format "  %-12s %8d %14d %10s" $group $missing $within $low]
    }
    close $out
}

# DELAY CELLS BY GROUP
proc delay_cell_groups {report cells} {
    set groups [dict create sram_inputs 0 scan 0 link_ports 0 internal 0]
    foreach inst $cells {
        set sinks {}
        set queue [list [[$inst findITerm Y] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[llength [$net getBTerms]]} { lappend sinks port }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend queue [[$load findITerm Y] getNet]
                } else {
                    lappend sinks [[$iterm getMTerm] getName]
                }
            }
        }
        set net [[$inst findITerm A] getNet]
        set start ""
        while {$start eq ""} {
            if {[llength [$net getBTerms]]} {
                set start [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { set start cell; break }
            set net [[$driver findITerm A] getNet]
        }
        if {[regexp {^(ds0_rdata|ds1_rdata|tag_rdata)\[} $start]} {
            set group sram_inputs
        } elseif {[llength $sinks] && [lsearch -all -inline -not $sinks SI] eq ""} {
            set group scan
        } elseif {$start ne "cell" || "port" in $sinks} {
            set group link_ports
        } else {
            set group internal
        }
        dict incr groups $group
    }
    set out [open $report a]
    puts $out "delay cells added by group"
    dict for {group count} $groups { puts $out [format "  %-12s %8d" $group $count] }
    close $out
}

# REPAIR
# Hold is repaired with a few ps in hand, which flat timing of the top takes from the
# tile's own hold, and the buffer cap of the repair is raised to let it finish.
repair_design {*}$repair_design_options
repair_timing -setup
set out [open $build/reports/cts_hold_groups.rpt w]
puts $out [format "scan order: %d flops, leaf changes %d before and %d after, %d shift path buffers removed" \
    {*}[dict values $scan_order]]
close $out
hold_groups $build/reports/cts_hold_groups.rpt "before hold repair"
unset_dont_use $hold_cells
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
repair_timing -hold -hold_margin [plan hold_margin] -max_buffer_percent 60 {*}$hold_repair_options
set added [lmap inst [$block getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst} }]
hold_groups $build/reports/cts_hold_groups.rpt "after hold repair, [llength $added] cells added"
delay_cell_groups $build/reports/cts_hold_groups.rpt $added

# LEGALIZATION
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $build/4_cts.odb
write_def $build/4_cts.def

# REPORTS
file delete $build/reports/cts_insertion.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=4_cts REPORT=cts_insertion \
        [info nameofexecutable] -exit $flow_dir/common/clock_report.tcl >@ stdout 2>@ stderr
}
foreach mode {func shift} {
    foreach corner {ss ff} {
        exec env MODE=$mode CORNER=$corner STAGE=4_cts \
            [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
    }
}
