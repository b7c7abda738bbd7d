# azov_rs macros: the four partitions stacked about the die's centre around the band, the injection register files across it

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]

# First position at or above low whose offset from a track grid, taken in
# the layer's direction, is the one given.
proc on_grid {low step offset} {
  return [expr {$offset + ceil(($low - $offset) / $step - 1e-9) * $step}]
}

# partitions
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master && [string match $partition_pattern [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set partitions [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {[llength $partitions] != [llength $partition_orientations]} {
  error "macros: [llength $partitions] partitions, [llength $partition_orientations] orientations set"
}

# The ring pins of a partition land on the top's M4 and M6 tracks when its
# bottom edge, or after the mirror its top edge, sits on a multiple of both
# pitches from their common offset.
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set ring_step $m4_pitch
while {$ring_step % $m6_pitch != 0} {
  incr ring_step $m4_pitch
}
set ring_step [micron $ring_step]
set partition_offset [micron [expr {[lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0] % $m4_pitch}]]
set band_step [micron [[$tech findLayer M5] getPitch]]

set partition_height [micron [[[lindex $partitions 0] getMaster] getHeight]]
set partition_x [on_grid [expr {$die_x0 + $side_channel}] $band_step 0.0]
set y [expr {($die_y0 + $die_y1 + $stack_height) / 2.0}]
set boxes {}
foreach inst $partitions orientation $partition_orientations {
  if {[llength $boxes] == 2} {
    set y [expr {$y - $band}]
  } elseif {[llength $boxes] > 0} {
    set y [expr {$y - $inner_channel}]
  }
  set low [expr {$y - $partition_height}]
  if {$orientation eq "R0"} {
    set low [expr {round($low / $ring_step) * $ring_step}]
  } else {
    set top [expr {round(($low + $partition_height - 2 * $partition_offset) / $ring_step) * $ring_step + 2 * $partition_offset}]
    set low [expr {$top - $partition_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $partition_x $low] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  lappend boxes [list $partition_x $low [expr {$partition_x + [micron [[$inst getMaster] getWidth]]}] [expr {$low + $partition_height}]]
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $partition_x $low $orientation]
  set y $low
}
set band_y0 [lindex $boxes 2 3]
set band_y1 [lindex $boxes 1 1]

# Mean x of the block pins and ports that a macro's outputs reach within a few cells.
proc reached_x {inst max_depth} {
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set xs {}
  for {set depth 0} {$depth < $max_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$load getMaster] isBlock]} {
          set box [$iterm getBBox]
          lappend xs [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $xs] == 0} {
    error "macros: the outputs of [$inst getName] reach no block pin"
  }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# Register files in one row across the middle of the band, each above the
# columns that its read data feeds, with pins toward a channel as in the partition.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    lappend macros [list [reached_x $inst 8] $inst]
  }
}
set macros [lsort -real -index 0 $macros]
set master [[lindex $macros 0 1] getMaster]
set macro_width [micron [$master getWidth]]
set macro_height [micron [$master getHeight]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_layer [$geometry getTechLayer]
    set pin_offset [micron [expr {([[$geometry getBox] yMin] + [[$geometry getBox] yMax]) / 2}]]
    break
  }
}
set pin_step [$pin_layer getPitch]
set pin_grid [expr {[lindex [[$block findTrackGrid $pin_layer] getGridY] 0] % $pin_step}]
set row_base [$core yMin]
set row_step [dbu $row_height]
set macro_y [dbu [expr {($band_y0 + $band_y1 - $macro_height) / 2.0}]]
set macro_y [expr {$row_base + (($macro_y - $row_base) / $row_step) * $row_step}]
while {($macro_y + [dbu $pin_offset] - $pin_grid) % $pin_step != 0} {
  incr macro_y -$row_step
}
set macro_y [micron $macro_y]

# The register file pins are 24 nm wide on M4 at the very edge, 24 nm short
# of the array's M4 supply rails. A via on an M5 track over a pin puts its M4
# end against those rails, which the router cannot mend, so each file moves
# by less than an M5 pitch to bring a track onto the outer edge of its pins.
set pin_box [$geometry getBox]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [micron [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set m5_offset [micron [expr {[lindex [$m5_grid getGridX] 0]}]]
set pin_edge [micron [$pin_box xMin]]

set x0 [lindex $boxes 0 0]
set x1 [lindex $boxes 0 2]
set count [llength $macros]
set channel [expr {($x1 - $x0 - $count * $macro_width) / ($count + 1)}]
set middle [expr {($x0 + $x1) / 2.0}]
set endcap_width [micron [[[ord::get_db] findMaster $tap_cell] getWidth]]
set slot 0
foreach entry $macros {
  set inst [lindex $entry 1]
  set x [expr {$x0 + ($slot + 1) * $channel + $slot * $macro_width}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set west [expr {$x + $macro_width / 2.0 <= $middle}]
  set orientation [expr {$west ? $west_orientation : $east_orientation}]
  set pin_x [expr {$orientation eq "MY" ? $macro_width - $pin_edge : $pin_edge}]
  set shift [expr {$m5_offset + round(($x + $pin_x - $m5_offset) / $m5_pitch) * $m5_pitch - $x - $pin_x}]
  set x [expr {round(($x + $shift) * 1000.0) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED

  # Hold buffers for the register file's inputs will stand in this zone on its
  # pin side, which global placement leaves empty and which stops short of the row ends.
  if {$west} {
    set zone_end [expr {$core_x0 + floor(($x - $macro_halo - $core_x0) / $site_width) * $site_width - $endcap_width - $site_width}]
    set zone [list [expr {$zone_end - $hold_zone_width}] $macro_y $zone_end [expr {$macro_y + $macro_height}]]
  } else {
    set zone_start [expr {$core_x0 + ceil(($x + $macro_width + $macro_halo - $core_x0) / $site_width) * $site_width + $endcap_width + $site_width}]
    set zone [list $zone_start $macro_y [expr {$zone_start + $hold_zone_width}] [expr {$macro_y + $macro_height}]]
  }
  create_blockage -region $zone -soft
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $macro_y $orientation]
  incr slot
}
