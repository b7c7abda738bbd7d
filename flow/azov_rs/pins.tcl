# azov_rs pins: ring ports in line with their partition's pins, the fill bus over the side
# channels, the tile port and the south partitions' scan ports south, the register, strap and other scan ports north

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc track_positions {layer_name low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set result {}
  foreach position $positions {
    set position [micron $position]
    if {$position >= $low && $position <= $high} {
      lappend result $position
    }
  }
  return $result
}

proc outside_windows {positions windows} {
  set result {}
  foreach position $positions {
    set free 1
    foreach {low high} $windows {
      if {$position >= $low && $position <= $high} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend result $position
    }
  }
  return $result
}

# Places the pins in order on evenly spread slots, each slot {position layer}.
proc spread_pins {names slots edge_position vertical} {
  if {[llength $slots] < [llength $names]} {
    error "pins: [llength $slots] places for [llength $names] pins"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set location [expr {$vertical ? [list $position $edge_position] : [list $edge_position $position]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc slots_on {layers low high windows} {
  set slots {}
  foreach layer $layers {
    foreach position [outside_windows [track_positions $layer $low $high] $windows] {
      lappend slots [list $position $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
        return $iterm
      }
    }
  }
  return NULL
}

set middle [expr {($die_x0 + $die_x1) / 2.0}]
set windows {}
foreach offset $supply_columns {
  lappend windows [expr {$middle + $offset - $supply_column_width / 2.0}] [expr {$middle + $offset + $supply_column_width / 2.0}]
}
set partition_x0 [lindex $boxes 0 0]
set partition_x1 [lindex $boxes 0 2]

# Ring ports stand on the line of the partition pin they feed, on its layer,
# so port, port buffer and partition pin are in one straight row.
set groups [dict create]
set ring_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rw|re)\d_} $name -> side]} {
    set iterm [partition_pin $bterm]
    if {$iterm eq "NULL"} {
      error "pins: $name reaches no partition pin"
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set edge [expr {$side eq "rw" ? $die_x0 : $die_x1}]
    place_pin -pin_name $name -layer $layer -location [list $edge [micron [expr {([$box yMin] + [$box yMax]) / 2}]]] -force_to_die_boundary
    incr ring_count
    continue
  }
  set found 0
  foreach {group patterns} [list clock $clock_ports north $north_ports south $south_ports \
                              fill_north $fill_north_ports fill_south $fill_south_ports] {
    foreach pattern $patterns {
      if {!$found && [string match $pattern $name]} {
        dict lappend groups $group $name
        set found 1
      }
    }
  }
}
set placed [expr {$ring_count + [tcl::mathop::+ {*}[lmap group [dict keys $groups] {llength [dict get $groups $group]}]]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: [llength [$block getBTerms]] ports, $placed of them in a group"
}

# Clocks and resets enter on the west edge at the middle of the band, by the tree's root.
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set slots [slots_on $side_layers [expr {$band_middle - 2.0}] [expr {$band_middle + 2.0}] {}]
spread_pins [lsort [dict get $groups clock]] $slots $die_x0 0

# The fill bus runs down the side channels, the lower half of its bits on the
# west, and bit i leaves the south edge straight below where it enters the north.
set fill_north [lsort -dictionary [dict get $groups fill_north]]
set fill_south [lsort -dictionary [dict get $groups fill_south]]
set half [expr {([llength $fill_north] + 1) / 2}]
set west_slots [slots_on $edge_layers [expr {$die_x0 + $corner_keepout}] [expr {$partition_x0 - $macro_halo}] {}]
set east_slots [slots_on $edge_layers [expr {$partition_x1 + $macro_halo}] [expr {$die_x1 - $corner_keepout}] {}]
spread_pins [lrange $fill_north 0 [expr {$half - 1}]] $west_slots $die_y1 1
spread_pins [lrange $fill_north $half end] $east_slots $die_y1 1
spread_pins [lrange $fill_south 0 [expr {$half - 1}]] $west_slots $die_y0 1
spread_pins [lrange $fill_south $half end] $east_slots $die_y0 1

# Register, strap and scan ports on the north strip. A port that feeds the
# partitions stands above the partition pin it reaches, because the pins of
# u_ring3 lie about 300 um south and every micron sideways adds to that.
# Straps that reach no partition stand at the middle, and the others keep an
# even spread in name order. Crowded pins slide east onto free tracks.
set north [lsort -dictionary [dict get $groups north]]
set tracks [outside_windows [track_positions [lindex $edge_layers 0] [expr {$partition_x0 + $corner_keepout}] \
  [expr {$partition_x1 - $corner_keepout}]] $windows]
set step [expr {double([llength $tracks]) / [llength $north]}]
set wanted {}
set index 0
foreach name $north {
  set target [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  if {[string match strap_* $name]} {
    set target $middle
  }
  set iterm [partition_pin [$block findBTerm $name]]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    set target [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lappend wanted [list $target $name]
  incr index
}
set index 0
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry target name
  while {$index < [llength $tracks] && [lindex $tracks $index] < $target - 5.0} {
    incr index
  }
  if {$index >= [llength $tracks]} {
    error "pins: no track left on the north edge for $name"
  }
  place_pin -pin_name $name -layer [lindex $edge_layers 0] -location [list [lindex $tracks $index] $die_y1] -force_to_die_boundary
  incr index 2
}

# Each tile bit leaves the south edge under the partition pins of its bit, a
# scan port under the partition pin it reaches, and the others in order
# beside the middle. Crowded pins slide east onto free tracks.
set wanted {}
foreach name [dict get $groups south] {
  set target $middle
  set iterm [partition_pin [$block findBTerm $name]]
  if {[regexp {^tile_(tx|rx)_([a-z]+)\[(\d+)\]$} $name -> way channel bit]} {
    set partner [expr {$way eq "tx" ? "ej_${channel}_head\[$bit\]" : "lc_${channel}_in\[$bit\]"}]
    set box [[[lindex $partitions end] findITerm $partner] getBBox]
    set target [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    set target [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lappend wanted [list $target $name]
}
set tracks [outside_windows [track_positions [lindex $edge_layers 0] [expr {$partition_x0 + $corner_keepout}] \
  [expr {$partition_x1 - $corner_keepout}]] $windows]
set index 0
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry target name
  while {$index < [llength $tracks] && [lindex $tracks $index] < $target - 5.0} {
    incr index
  }
  if {$index >= [llength $tracks]} {
    error "pins: no track left on the south edge for $name"
  }
  place_pin -pin_name $name -layer [lindex $edge_layers 0] -location [list [lindex $tracks $index] $die_y0] -force_to_die_boundary
  incr index 2
}
puts "pins: $ring_count ring ports, [llength [$block getBTerms]] in all"
