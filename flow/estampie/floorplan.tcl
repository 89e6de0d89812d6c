set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl
file mkdir $build/reports

# NETLIST
read_verilog $build/1_synth.v
link_design estampie
stage_hook floorplan

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# SCAN FLOPS
source $flow_dir/common/scan_swap.tcl

# PLAN
set margin [spine margin]           ;# die edge to tile
set channel [spine channel]         ;# between tiles of a row, at most
set spine_height [spine height]     ;# between the tile rows
set tile_gap [spine tile_gap]       ;# macro edge to tile edge
set mouth 3.0                       ;# pin channel keep-out beyond the macro ends
set logic_band 10.0                 ;# least free height beside an SRAM group
set row_halo {1.08 0.54}            ;# rows to blocks, x and y
set core_edge 1.08                  ;# die edge to the first row, clear of the pins

set site_w 0.054
set row_h 0.27
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# BLOCKS BY MASTER
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "lane"} {
    regexp {(\d+)$} [$inst getName] -> lane
    dict set tiles $lane $inst
  } else {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 8 || [llength $srams] != 24} {
  error "expected 8 tiles and 24 SRAMs, found [dict size $tiles] and [llength $srams]"
}

# SRAM OWNERS
proc sram_owner {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach peer [$net getITerms] {
      if {[[[$peer getInst] getMaster] getName] ne "lane"} continue
      if {[regexp {^(ds0|ds1|tag)_} [[$peer getMTerm] getName] -> group]} {
        regexp {(\d+)$} [[$peer getInst] getName] -> lane
        return [list $lane $group]
      }
    }
  }
  error "[$inst getName] has no net to a tile SRAM port"
}

set sram_of {}
foreach inst $srams {
  dict set sram_of {*}[sram_owner $inst] $inst
}

# OUTLINE
set lane_master [$db findMaster lane]
set tile_w [ord::dbu_to_microns [$lane_master getWidth]]
set tile_h [snap_up [ord::dbu_to_microns [$lane_master getHeight]] $row_h]

# Tile x positions step by 0.432 um, the common multiple of the site width and the M5
# pitch, so the tile pins stay on the M5 tracks of the top. The pitch is rounded down,
# which keeps the channels at most their planned width.
set tile_step 0.432
set left [snap_up $margin $tile_step]
set tile_pitch [snap_down [expr {$tile_w + $channel}] $tile_step]
set channel_w [expr {$tile_pitch - $tile_w}]
if {$channel_w < 0.5 * $channel} {
  error [format "channel of %.3f um between tiles" $channel_w]
}
set bottom [snap_up $margin $row_h]
set spine_h [snap_up $spine_height $row_h]
set die_w [snap_up [expr {2 * $left + 3 * $tile_pitch + $tile_w}] $site_w]
set die_h [expr {2 * $bottom + 2 * $tile_h + $spine_h}]
set spine_y0 [expr {$bottom + $tile_h}]
set spine_y1 [expr {$spine_y0 + $spine_h}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_edge $core_edge [expr {$die_w - $core_edge}] [expr {$die_h - $core_edge}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-[plan top_layer]

# PLACEMENT ON GRID
# A block goes on the site and row grid, then steps along it, away from its neighbour
# (direction 1 or -1), until its first signal pin sits on a routing track.
proc track_offset {iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {($centre - $origin) % $step}] [$layer getDirection]]
}

proc place_block {inst x y orient direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]]} {
      set probe $iterm
      break
    }
  }
  set snap [expr {$direction > 0 ? "snap_up" : "snap_down"}]
  set x [$snap $x $::site_w]
  set y [$snap $y $::row_h]
  for {set step 0} {$step < 16} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orient -exact -location [list $x $y]
    lassign [track_offset $probe] offset layer_direction
    if {$offset == 0} {
      return
    }
    if {$layer_direction eq "VERTICAL"} {
      set x [expr {$x + $direction * $::site_w}]
    } else {
      set y [expr {$y + $direction * $::row_h}]
    }
  }
  error "no on-track position for [$inst getName] near $x $y"
}

# TILES
# The upper row (R0) holds lanes 0 to 3 from west to east, and the lower row (R180)
# holds lane c+4 below lane c, so that each tile's SRAM pins face its own half of the
# column.
dict for {lane inst} $tiles {
  set column [expr {$lane % 4}]
  set x [expr {$left + $column * $tile_pitch}]
  if {$lane < 4} {
    place_block $inst $x $spine_y1 R0 1
  } else {
    place_block $inst $x $bottom R180 1
  }
}

# SRAM FIT CHECK
set regfile [$db findMaster fakeregfile_128x64]
set ram [$db findMaster fakeram7_128x64]
set regfile_w [ord::dbu_to_microns [$regfile getWidth]]
set regfile_h [ord::dbu_to_microns [$regfile getHeight]]
set ram_w [ord::dbu_to_microns [$ram getWidth]]
set ram_h [ord::dbu_to_microns [$ram getHeight]]

proc signal_pins {master {skip {^$}}} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ![regexp $skip [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

set ds_channel [spine ds_channel]
set tag_channel [spine tag_channel]
set channels [sram_channels $tile_w]
set band [expr {$spine_h - $tile_gap - $regfile_h}]
if {$band < $logic_band} {
  error "SRAM group leaves $band um beside the macros"
}

# A pin channel carries the SRAM nets north or south on M3, M5 and M7, and half of
# those tracks is taken as usable. The tied write mask needs none.
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + 0.5 / $pitch}]
}
set ds_channel_min [expr {2 * [signal_pins $regfile {^wmask_in}] / $tracks_per_um}]
set tag_channel_min [expr {[signal_pins $ram] / $tracks_per_um}]
if {$ds_channel < $ds_channel_min || $tag_channel < $tag_channel_min} {
  error "pin channels too narrow: need $ds_channel_min and $tag_channel_min um"
}
puts [format "pin channels %.1f and %.1f um, at least %.1f and %.1f um needed" $ds_channel \
  $tag_channel $ds_channel_min $tag_channel_min]

# SRAMS
# The upper lane's macros are flipped in y, so that their data pins lie next to the tile
# above. The channels are taken in the tile frame, and the lower row, being R180, takes
# their mirror image.
proc bbox {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

lassign [dict get $channels ds] ds_x0 ds_x1
lassign [dict get $channels tag] tag_x0 tag_x1

set keepouts {}
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$left + $column * $tile_pitch}]
  set x1 [expr {$x0 + $tile_w}]
  set upper_y [expr {$spine_y1 - $tile_gap}]
  set lower_y [expr {$spine_y0 + $tile_gap}]

  set tag [dict get $sram_of $column tag]
  set ds1 [dict get $sram_of $column ds1]
  set ds0 [dict get $sram_of $column ds0]
  place_block $tag [expr {$x0 + $tag_x0 - $ram_w}] [expr {$upper_y - $ram_h}] R180 -1
  place_block $ds1 [expr {$x0 + $ds_x1}] [expr {$upper_y - $regfile_h}] MX -1
  place_block $ds0 [expr {$x0 + $ds_x0 - $regfile_w}] [expr {$upper_y - $regfile_h}] R180 -1
  lassign [bbox $ds0] west y0 ds0_x1
  lassign [bbox $tag] - tag_y0 upper_tag_x1
  lappend keepouts [list $ds0_x1 [expr {$y0 - $mouth}] [lindex [bbox $ds1] 0] $spine_y1]
  lappend keepouts [list $west [expr {min($y0 + $regfile_h, $tag_y0 + $ram_h)}] \
    $upper_tag_x1 $spine_y1]

  set tag [dict get $sram_of [expr {$column + 4}] tag]
  set ds1 [dict get $sram_of [expr {$column + 4}] ds1]
  set ds0 [dict get $sram_of [expr {$column + 4}] ds0]
  place_block $tag [expr {$x1 - $tag_x0}] $lower_y R0 1
  place_block $ds1 [expr {$x1 - $ds_x1 - $regfile_w}] $lower_y MY 1
  place_block $ds0 [expr {$x1 - $ds_x0}] $lower_y R0 1
  lassign [bbox $ds1] - - ds1_x1 y1
  lassign [bbox $ds0] ds0_x0 - east
  lappend keepouts [list $ds1_x1 $spine_y0 $ds0_x0 [expr {$y1 + $mouth}]]
  lappend keepouts [list [lindex [bbox $tag] 0] $spine_y0 $east [lindex [bbox $tag] 1]]

  lappend keepouts [list $upper_tag_x1 $spine_y0 [lindex [bbox $tag] 0] $spine_y1]
}

# SRAM HALOS
set halo [plan macro_halo]
dict for {lane groups} $sram_of {
  dict for {group inst} $groups {
    lassign [bbox $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}

# SRAM PIN CHECK
proc pin_centre {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  ord::dbu_to_microns [expr {round($sum / $count)}]
}

set pin_report [open $build/reports/floorplan_sram_pins.rpt w]
puts $pin_report [format "%-10s %-6s %10s %10s %10s" tile group pins_x channel_x0 channel_x1]
dict for {lane inst} $tiles {
  set ds0_box [bbox [dict get $sram_of $lane ds0]]
  set ds1_box [bbox [dict get $sram_of $lane ds1]]
  set upper_tag [bbox [dict get $sram_of [expr {$lane % 4}] tag]]
  set lower_tag [bbox [dict get $sram_of [expr {$lane % 4 + 4}] tag]]
  set groups [dict create \
    ds [list ds?_* [expr {min([lindex $ds0_box 2], [lindex $ds1_box 2])}] \
      [expr {max([lindex $ds0_box 0], [lindex $ds1_box 0])}]] \
    tag [list tag_* [lindex $upper_tag 2] [lindex $lower_tag 0]]]
  dict for {group figures} $groups {
    lassign $figures pattern channel_x0 channel_x1
    set x [pin_centre $inst $pattern]
    puts $pin_report [format "%-10s %-6s %10.3f %10.3f %10.3f" [$inst getName] $group $x \
      $channel_x0 $channel_x1]
    if {$x < $channel_x0 || $x > $channel_x1} {
      error [format "[$inst getName] $group pins centre at %.3f um, outside the channel %.3f to %.3f" \
        $x $channel_x0 $channel_x1]
    }
  }
}
close $pin_report

# PLACEMENT BLOCKAGES
proc block_area {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
dict for {lane inst} $tiles {
  block_area {*}[bbox $inst]
}
foreach area $keepouts {
  block_area {*}$area
}

# ROWS
# Rows are cut around the blocks, and then out of the keep-out areas, so that no tap
# or end cap lands under their blockages.
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

proc cut_rows_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set pieces {}
    if {[$box xMin] < $x0} {
      lappend pieces ${name}_west [$box xMin] [expr {($x0 - [$box xMin]) / $step}]
    }
    if {[$box xMax] > $x1} {
      set start [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
      lappend pieces ${name}_east $start [expr {([$box xMax] - $start) / $step}]
    }
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {piece x sites} $pieces {
      if {$sites > 0} {
        odb::dbRow_create $block $piece $site $x $y $orient HORIZONTAL $sites $step
      }
    }
  }
}
foreach area $keepouts {
  cut_rows_out {*}$area
}

# MARGINS
# The north and south margins keep no rows, because port registers and their buffers
# there crowded the strip between tile and die edge with clock and scan wiring until
# the global route overflowed. From the spine their wires cross the tiles on M7
# unbuffered, about 75 um, which the port budgets allow.
cut_rows_out 0 0 $die_w $bottom
cut_rows_out 0 [expr {$die_h - $bottom}] $die_w $die_h

# TAPS
# The tap cell also serves as end cap, so every row piece starts and ends with a tap,
# including the pieces under 14 um between tiles that tapcell would otherwise skip.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# TAP CHECK
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict set tapped_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin] 1
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped_rows [$box yMin]]} {
    foreach x [dict keys [dict get $tapped_rows [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows have no tap"
}

# TOP PINS ON M7
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [lmap value [$m7_grid getGridPatternX 0] {ord::dbu_to_microns $value}] m7_origin - m7_pitch

proc place_pin_group {names edge x0 x1} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set y [expr {$edge eq "north" ? $::die_h - 0.08 : 0.08}]
  set x [expr {$x0 + $step / 2}]
  foreach name $names {
    set track [expr {$::m7_origin + round(($x - $::m7_origin) / $::m7_pitch) * $::m7_pitch}]
    place_pin -pin_name $name -layer M7 -location [list $track $y] -pin_size {0.032 0.16}
    set x [expr {$x + $step}]
  }
}
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set tile_x [lmap column {0 1 2 3} {expr {$left + $column * $tile_pitch}}]
set middle_x0 [lindex $tile_x 1]
set middle_x1 [expr {[lindex $tile_x 1] + $tile_w}]
set middle_x2 [lindex $tile_x 2]
set middle_x3 [expr {[lindex $tile_x 2] + $tile_w}]

# The handshake pins sit in the central group beside the clock, over the spine centre
# where the distributor's credit and issue control stands. Over the western tile the
# command word runs from bit 127 at the west end down to bit 0 next to the centre, so
# that the opcode and box fields, which the decode reads, also arrive there.
place_pin_group [lreverse [bits prim_data 128]] north $middle_x0 $middle_x1
place_pin_group {prim_valid prim_ready clk scan_clk ring_clk rst_n ring_rst_n test_mode scan_en} north \
  $middle_x1 $middle_x2
place_pin_group [concat [lrange [bits prim_data 256] 128 end] [bits scan_in 41]] north \
  $middle_x2 $middle_x3
place_pin_group [list ring_in_valid {*}[bits ring_in_data 48] ring_out_valid \
  {*}[bits ring_out_data 48]] north [lindex $tile_x 0] [expr {[lindex $tile_x 0] + $tile_w}]

# On the south edge the handshake also stands in the middle, so that res_ready, which
# has the read pointer of the output slots to reach in the same clock, is equally far
# from both halves of res_data.
place_pin_group [lrange [bits res_data 384] 0 191] south $middle_x0 $middle_x1
place_pin_group {res_valid res_ready res_last} south $middle_x1 $middle_x2
place_pin_group [concat [lrange [bits res_data 384] 192 end] [bits scan_out 41]] south \
  $middle_x2 $middle_x3

# CENTRE CELLS
# The reset synchronizers are fixed in the middle of the spine, from where the released
# resets fan out to the four columns at equal reach.
proc free_spot {row_key x width} {
  set best ""
  set gap_x0 [dict get $::strip_rows $row_key x0]
  foreach used [concat [dict get $::strip_rows $row_key used] [list [list [dict get $::strip_rows $row_key x1] {}]]] {
    set gap_x1 [lindex $used 0]
    set low [expr {$gap_x0 + $::spot_pad}]
    set high [expr {$gap_x1 - $::spot_pad - $width}]
    if {$high >= $low} {
      set spot [expr {min(max($x, $low), $high)}]
      set spot [expr {$low + (($spot - $low) / $::site_dbu) * $::site_dbu}]
      if {$best eq "" || abs($spot - $x) < abs($best - $x)} { set best $spot }
    }
    if {[lindex $used 1] ne ""} { set gap_x0 [expr {max($gap_x0, [lindex $used 1])}] }
  }
  return $best
}

set site_dbu [ord::microns_to_dbu $site_w]
set spot_pad $site_dbu
set row_dbu [ord::microns_to_dbu $row_h]
set centre_y [ord::microns_to_dbu [expr {$die_h / 2}]]
set strip_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {abs($y - $centre_y) < [ord::microns_to_dbu $margin]} {
    dict set strip_rows [$row getName] [dict create row $row x0 [$box xMin] x1 [$box xMax] y $y \
      orient [$row getOrient] used {}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} continue
  dict for {key row} $strip_rows {
    if {[$box yMin] == [dict get $row y] && [$box xMin] < [dict get $row x1] && [$box xMax] > [dict get $row x0]} {
      dict set strip_rows $key used [concat [dict get $strip_rows $key used] \
        [list [list [$box xMin] [$box xMax]]]]
    }
  }
}
dict for {key row} $strip_rows {
  dict set strip_rows $key used [lsort -integer -index 0 [dict get $row used]]
}

set targets {}
foreach inst [$block getInsts] {
  foreach pattern [plan centre_cells] {
    if {[string match $pattern [$inst getName]]} {
      lappend targets [list $inst [ord::microns_to_dbu [expr {$die_w / 2}]] $centre_y]
    }
  }
}

set fixed {}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target inst pin_x pin_y
  if {$inst in $fixed} continue
  set width [[$inst getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  set best ""
  dict for {key row} $strip_rows {
    if {abs([dict get $row y] - $pin_y) > [ord::microns_to_dbu $margin]} continue
    set spot [free_spot $key $x $width]
    if {$spot eq ""} continue
    set cost [expr {abs($spot - $x) + abs([dict get $row y] - $pin_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $key $spot] }
  }
  if {$best eq ""} { error "no row near the centre has room for [$inst getName]" }
  lassign $best - key spot
  $inst setOrient [dict get $strip_rows $key orient]
  $inst setLocation $spot [dict get $strip_rows $key y]
  $inst setPlacementStatus FIRM
  dict set strip_rows $key used [lsort -integer -index 0 [concat [dict get $strip_rows $key used] \
    [list [list $spot [expr {$spot + $width}]]]]]
  lappend fixed $inst
}
puts "reset synchronizers: [llength $fixed] fixed"

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# BUMP MESH
# The kit limits M8 and M9 to 2 um wires (M8.W.5, M9.W.5) spaced 1 um apart (M8.S.8,
# M9.S.8), so a pitch of 6 um gives each net 33% of both layers, the most the rules
# allow. The mesh does not divide the bump pitch, but every pad still covers two or
# three wires of its own net.
set bump_pitch 50.0
set bump_columns 9
set bump_rows 4
set pad_radius 8.0                  ;# 16 um bump pad
set bump_x0 [expr {($die_w - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_h - ($bump_rows - 1) * $bump_pitch) / 2}]

set mesh_width 2.0
set mesh_gap 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_gap)}]
# The VDD wires stand a quarter pitch west of the middle bump column, so that the
# outer columns are off by 2 um at most.
set vdd_x [expr {$bump_x0 + ($bump_columns - 1) / 2 * $bump_pitch - $mesh_pitch / 4}]
set m9_offset [expr {fmod($vdd_x - $core_edge, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The cut pitches are set because the default via arrays above M6 break the kit's cut
# spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
define_pdn_grid -macro -name sram -cells {fakeregfile_128x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -macro -name tile -cells lane -voltage_domains CORE
add_pdn_connect -grid tile -layers {M7 M8}

# TILE KEEPOUTS
# Temporary obstructions on M5 to M7 over the tiles keep the straps to the spine and
# channels, which leaves M7 over the tiles to the top's signals. The tiles obstruct only
# M1 to M6, so pdngen would run M7 straps over the tile pins of the same net, and it
# threaded M5 and M6 straps through the gaps of the tiles' obstruction, 0.024 um from it.
set tile_keepouts {}
dict for {lane inst} $tiles {
  set box [$inst getBBox]
  foreach layer {M5 M6 M7} {
    lappend tile_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach keepout $tile_keepouts {
  odb::dbObstruction_destroy $keepout
}

# MESH CHECK
# pdngen drops a stripe that it cannot fit without a word in the log, so the wires of
# each mesh layer are counted against the pitch.
foreach layer {M8 M9} span [list $die_h $die_w] {
  set expected [expr {2 * int(($span - 2 * $core_edge) / $mesh_pitch)}]
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { incr count }
      }
    }
    dict set mesh_wires $layer $net $count
  }
  set found [expr {[dict get $mesh_wires $layer VDD] + [dict get $mesh_wires $layer VSS]}]
  puts "mesh $layer: [dict get $mesh_wires $layer VDD] VDD and [dict get $mesh_wires $layer VSS] VSS wires"
  if {$found < $expected - 1} {
    error "mesh $layer has $found wires, $expected expected at a pitch of $mesh_pitch um"
  }
}

# BUMP FEED POINTS
# The M9 wires are read back from the grid, so that a wire that pdngen dropped gives no
# feed point.
set feed [open $build/bump_sources.toml w]
puts $feed "\[power.sources\]"
foreach net {VDD VSS} {
  set wires_of_net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend wires_of_net [lmap value [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [$box yMin] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net} continue
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set landed 0
      foreach wire $wires_of_net {
        lassign $wire wire_x y0 y1
        foreach step {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $step}]
          if {hypot($wire_x - $x, $step) > $pad_radius || $point_y < $y0 || $point_y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $wire_x $point_y]
          incr landed
        }
      }
      if {!$landed} {
        error "$net bump at $x $y lands on no M9 wire"
      }
    }
  }
  puts $feed "$net = \[\n  [join $points ",\n  "],\n\]"
}
close $feed

# REPORTS
set report [open $build/reports/floorplan_macros.rpt w]
puts $report [format "%-24s %-20s %4s %-4s %10s %10s %6s" instance master lane port x y orient]
foreach lane [lsort -integer [dict keys $sram_of]] {
  foreach group {ds0 ds1 tag} {
    set inst [dict get $sram_of $lane $group]
    set box [$inst getBBox]
    puts $report [format "%-24s %-20s %4d %-4s %10.3f %10.3f %6s" [$inst getName] \
      [[$inst getMaster] getName] $lane $group [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}
dict for {lane inst} $tiles {
  set box [$inst getBBox]
  puts $report [format "%-24s %-20s %4d %-4s %10.3f %10.3f %6s" [$inst getName] lane $lane - \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
close $report

set report [open $build/reports/floorplan_outline.rpt w]
puts $report [format "die %.3f x %.3f um, spine %.3f um, tile pitch %.3f um" $die_w $die_h \
  $spine_h $tile_pitch]
puts $report [format "bumps %d x %d from (%.3f, %.3f), pitch %.1f um" $bump_columns $bump_rows \
  $bump_x0 $bump_y0 $bump_pitch]
puts $report "rows [llength [$block getRows]]"
close $report
report_design_area

# GRID CHECK
check_power_grid -net VDD -floorplanning -error_file $build/reports/floorplan_grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/reports/floorplan_grid_vss.rpt

# OUTPUTS
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
