# HOLD AT THE INPUTS
# An input that misses hold at FF gets its delay cells on its own net, after the input
# buffer and ahead of its fan-out. The hold repair would put them in front of each
# register, on segments that register-to-register paths share (prim_data reaches
# head_data_q through the same select as the skid register, whose path would then carry
# the input's hold delay at SS). An input whose setup would then miss is left to the
# hold repair.
set port_hold_target [expr {$hold_margin + 3.0}]
# Delay of each cell at SS in ps, to keep setup from the port met. The first figures
# are rough, and each insertion replaces its cell's figure by the measured one.
array set port_hold_ss_delay {
    HB1xp67_ASAP7_75t_R 35.0
    HB2xp67_ASAP7_75t_R 60.0
    HB4xp67_ASAP7_75t_R 110.0
}
# Delays at FF in ps
array set port_hold_ff_delay {
    HB1xp67_ASAP7_75t_R 12.0
    HB2xp67_ASAP7_75t_R 22.0
    HB4xp67_ASAP7_75t_R 45.0
}

proc port_slack {port delay} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

# Fan-out net of a port
proc port_fanout_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# PORTS LEFT OUT
set port_hold_skipped {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# DELAY CELLS BY PORT
set port_hold_cells 0
set port_hold_ports 0
set port_hold_setup_bound {}
foreach port_object [all_inputs] {
    set port [get_full_name $port_object]
    if {$port in $port_hold_skipped || $port in $clock_ports} continue
    set inserted 0
    for {set round 0} {$round < 8} {incr round} {
        set hold [port_slack $port min]
        if {$hold eq "" || $hold >= $port_hold_target} break
        set setup [port_slack $port max]
        set need [expr {$port_hold_target - $hold}]
        set cell HB1xp67_ASAP7_75t_R
        foreach candidate {HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
            if {$need > $port_hold_ff_delay($candidate)} { set cell $candidate }
        }
        if {$setup ne "" && $setup - $port_hold_ss_delay($cell) < 0} {
            lappend port_hold_setup_bound $port
            break
        }

        # The input buffers are kept untouched, so the cell goes in front of the loads.
        set net [port_fanout_net $port]
        set kept {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} { lappend kept [[$iterm getInst] getName] }
        }
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_full_name [get_cells -of_objects $pin]] in $kept} continue
            lappend loads $pin
        }
        set name [string map {[ _ ] _} $port]
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -buffer_name port_hold_${name}_$round -net_name port_hold_${name}_${round}_net
        incr inserted
        incr port_hold_cells
        if {$setup ne ""} {
            set after [port_slack $port max]
            if {$after ne ""} { set port_hold_ss_delay($cell) [expr {max($setup - $after, 1.0)}] }
        }
        set port_hold_ff_delay($cell) [expr {max([port_slack $port min] - $hold, 1.0)}]
    }
    if {$inserted} { incr port_hold_ports }
}
puts "port hold: $port_hold_cells delay cells on $port_hold_ports inputs; held back by setup: [llength $port_hold_setup_bound]"
