# rs_ring register files: one row along the north edge, upright with their pins toward channels of logic, or turned with their pins toward the band

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]

# Mean x of the ports that a macro's outputs reach within a few cells.
proc reached_port_x {inst max_depth} {
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set sum 0.0
  set count 0
  for {set depth 0} {$depth < $max_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum [expr {$sum + [micron [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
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
  if {$count == 0} {
    error "macros: the outputs of [$inst getName] reach no port"
  }
  return [expr {$sum / $count}]
}

# Each register file takes the slot above the band pins that its read data feeds.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [reached_port_x $inst 8] $inst]
  }
}
set macros [lsort -real -index 0 $macros]

if {$register_file_turn} {
  # Turned, the files lie in one row along the far edge with their pins down
  # toward the logic. The row's bottom edge is on an M4 track, and each file
  # moves by less than an M5 pitch to bring an M5 track over the middle of its
  # pins, so the via of every pin sits on both tracks at the pin's outer edge,
  # clear of the array's M4 rails, as in the top.
  set tech [[ord::get_db] getTech]
  set master [[lindex $macros 0 1] getMaster]
  set turned_width [micron [$master getHeight]]
  set turned_height [micron [$master getWidth]]
  set m5_xs [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set m5_pitch [micron [expr {[lindex $m5_xs 1] - [lindex $m5_xs 0]}]]
  set m5_offset [micron [lindex $m5_xs 0]]
  set y $register_row_y

  set count [llength $macros]
  set channel [expr {($core_x1 - $core_x0 - $count * $turned_width) / ($count + 1)}]
  if {$channel < 2 * $macro_halo + $m5_pitch} {
    error [format "macros: %.3f um between turned register files, less than their halos" $channel]
  }
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set slot 0
  foreach entry $macros {
    set inst [lindex $entry 1]
    set x [expr {$core_x0 + ($slot + 1) * $channel + $slot * $turned_width}]
    set west [expr {$x + $turned_width / 2.0 <= $middle}]
    set orientation [expr {$west ? $west_orientation : $east_orientation}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    set pin_x0 1e9
    set pin_x1 -1e9
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {abs([micron [$box yMin]] - $y) > 0.001} {
        error "macros: [$iterm getName] is not on the bottom edge in $orientation"
      }
      set pin_x0 [expr {min($pin_x0, [micron [$box xMin]])}]
      set pin_x1 [expr {max($pin_x1, [micron [$box xMax]])}]
      set pin_centre [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set shift [expr {$m5_offset + round(($pin_centre - $m5_offset) / $m5_pitch) * $m5_pitch - $pin_centre}]
    set x [expr {round(($x + $shift) * 1000.0) / 1000.0}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED

    # Hold buffers for the file's inputs will stand in this zone under its pins.
    set zone [list [expr {$pin_x0 + $shift}] [expr {$y - $macro_halo - $hold_zone_width}] \
      [expr {$pin_x1 + $shift}] [expr {$y - $macro_halo}]]
    create_blockage -region $zone -soft
    puts [format "macros: %s at %.3f %.3f %s, pins from x %.3f to %.3f" [$inst getName] $x $y $orientation \
      [expr {$pin_x0 + $shift}] [expr {$pin_x1 + $shift}]]
    incr slot
  }
} else {
  # The bottom edge sits on a row boundary where the macro's M4 pins fall on M4 tracks.
  set master [[lindex $macros 0 1] getMaster]
  set macro_width [micron [$master getWidth]]
  set macro_height [micron [$master getHeight]]
  set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]
  set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
      set pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set pin_offset [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      break
    }
  }
  set pin_tracks [dict create]
  foreach position [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridY] {
    dict set pin_tracks $position 1
  }
  set rows_below [expr {int(floor(($core_y1 - $core_y0 - $macro_height) / $row_height))}]
  while {$rows_below > 0} {
    set y [expr {$core_y0 + $rows_below * $row_height}]
    if {[dict exists $pin_tracks [dbu [expr {$y + $pin_offset}]]]} {
      break
    }
    incr rows_below -1
  }
  if {$rows_below == 0} {
    error "macros: no row boundary puts the $pin_layer pins on tracks"
  }

  # The row has a channel at each end and between every two register files.
  # Those west of the centre face their pins west, the others east, so the
  # outer channels, which the ring wires cross, serve the outer pins.
  set count [llength $macros]
  set channel [expr {($core_x1 - $core_x0 - $count * $macro_width) / ($count + 1)}]
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set endcap_width [micron [[[ord::get_db] findMaster $tap_cell] getWidth]]
  set slot 0
  foreach entry $macros {
    set inst [lindex $entry 1]
    set x [expr {$core_x0 + ($slot + 1) * $channel + $slot * $macro_width}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set west [expr {$x + $macro_width / 2.0 <= $middle}]
    set orientation [expr {$west ? $west_orientation : $east_orientation}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED

    # Hold buffers for the register file's inputs will stand in this zone on its
    # pin side, which global placement leaves empty and which stops short of the row ends.
    if {$west} {
      set zone_end [expr {$core_x0 + floor(($x - $macro_halo - $core_x0) / $site_width) * $site_width - $endcap_width - $site_width}]
      set zone [list [expr {$zone_end - $hold_zone_width}] $y $zone_end [expr {$y + $macro_height}]]
    } else {
      set zone_start [expr {$core_x0 + ceil(($x + $macro_width + $macro_halo - $core_x0) / $site_width) * $site_width + $endcap_width + $site_width}]
      set zone [list $zone_start $y [expr {$zone_start + $hold_zone_width}] [expr {$y + $macro_height}]]
    }
    create_blockage -region $zone -soft
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
    incr slot
  }
}
