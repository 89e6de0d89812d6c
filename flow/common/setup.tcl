set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [info script]]/..]
set root [file dirname $flow_dir]
set_thread_count $::env(THREADS)
source $flow_dir/common/plan.tcl
source $flow_dir/common/constraints.tcl

# CORNERS
if {![info exists stage_corners]} { set stage_corners {ss tt ff} }
set corners $stage_corners
if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
define_corners {*}$corners

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$level eq "estampie"} {
    read_lef $build/../lane/lane.lef
}

# LIBERTY
set lib_dir $platform/lib/NLDM
set liberty_files [dict create]
foreach corner $corners {
    set kit_corner [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach vt {R L SL} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which serves every corner with its own derate.
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_128x64.lib
    if {$level eq "estampie"} {
        lappend files $build/../lane/lane_$corner.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set liberty_files $corner $files
}

# DONT USE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*}
# The delay cells fall under the fractional drives above and are freed for hold repair
# behind the tree, where they give the most delay for their area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# WIRES
source $platform/setRC.tcl
# Clock wires are estimated on M5, where the tree is routed, in place of the kit's
# mixed figure, which is about three times as resistive.
set_wire_rc -clock -layer M5

# STAGE HOOKS
# Router settings that are not OpenROAD's own come from an optional hook, which may also
# add repair options.
set repair_design_options {}
proc stage_hook {stage} {
    if {![info exists ::env(STAGE_HOOKS)]} return
    set hook $::env(STAGE_HOOKS)/$stage.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
