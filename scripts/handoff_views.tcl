set stage_corners ss
source [file dirname [info script]]/../flow/common/setup.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out/check

read_db $build/6_eco.odb

# NETLIST WITH PHYSICAL CELLS
write_verilog -include_pwr_gnd $out/${level}_physical.v

# SDC OF EACH MODE
# The constraints are read as the routed stages read them, with the tree built, so the
# written files carry propagated clocks and the port budgets already resolved against
# the mean clock arrival of this layout.
set clock_tree_built 1
read_both_modes
foreach mode {func shift} {
    set_mode $mode
    write_sdc $out/${level}_$mode.sdc
}

# PINS AND SUPPLY AS ROUTED
# The abstract is checked against this list. Supply wires are listed on the layer that
# carries the level's supply pins.
set supply_layer $::env(SUPPLY_LAYER)
set block [ord::get_db_block]
set fh [open $out/check/${level}_routed.txt w]
set die [$block getDieArea]
puts $fh [format "die %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {ord::dbu_to_microns $value}]]

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            puts $fh [format "pin %s %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] [$bterm getIoType] \
                [$bterm getSigType] [[$box getTechLayer] getName] {*}$rect]
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
            puts $fh [format "supply %s %s %.4f %.4f %.4f %.4f" [$net getName] $supply_layer {*}$rect]
        }
    }
}
close $fh
