# rs_ring pins: ring ports straight across the west and east edges, band ports on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [micron [$die xMin]]
set die_x1 [micron [$die xMax]]
set die_y0 [micron [$die yMin]]
set die_y1 [micron [$die yMax]]
set core [$block getCoreArea]

proc track_positions {layer_name low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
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

# sort the ports
set slices [dict create]
set widths [dict create]
set ring [dict create]
set scan_pins [dict create]
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rw|re)_(in|out)_([a-z]+)\[(\d+)\]$} $name -> side way channel bit]} {
    dict set ring $side,$way,$channel,$bit $name
  } elseif {[regexp {^(lc|ej)_([a-z]+)_(offer|in|head)\[(\d+)\]$} $name -> group channel role bit]} {
    dict lappend slices $channel,$bit $name
    if {![dict exists $widths $channel] || [dict get $widths $channel] <= $bit} {
      dict set widths $channel [expr {$bit + 1}]
    }
  } elseif {[regexp "^($scan_in_port|$scan_out_port)\\\[(\\d+)\\\]\$" $name -> port bit]} {
    dict lappend scan_pins $bit $name
  } elseif {$name ne $clock_port} {
    lappend control $name
  }
}

# Bits of the two channels are interleaved by their share of the width, so
# bit i of every band bus sits in one column and a ring bit's pins face it.
set order {}
dict for {channel width} $widths {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend order [list [expr {($bit + 0.5) / $width}] $channel $bit]
  }
}
set order [lsort -real -index 0 $order]
set slice_count [llength $order]

# west and east edges
set m6_windows {}
foreach centre [symmetric_straps [micron [$core yMin]] [micron [$core yMax]] $m6_strap_pitch] {
  lappend m6_windows [expr {$centre - $m6_strap_width}] [expr {$centre + $m6_strap_width}]
}
set slots {}
foreach layer $ring_layers {
  set high [expr {$die_y1 - $corner_keepout}]
  if {$register_file_turn && $layer in $logic_only_ring_layers} {
    set high [expr {$register_row_y - $macro_halo}]
  }
  set positions [track_positions $layer [expr {$die_y0 + $corner_keepout}] $high]
  if {$layer eq "M6"} {
    set positions [outside_windows $positions $m6_windows]
  }
  for {set i 0} {$i < [llength $positions]} {incr i [dict get $ring_pin_strides $layer]} {
    lappend slots [list [lindex $positions $i] $layer]
  }
}
set slots [lsort -real -index 0 $slots]
set needed [expr {2 * $slice_count}]
if {[llength $slots] < $needed} {
  error "pins: [llength $slots] edge slots for $needed ring pins on each side"
}
set step [expr {double([llength $slots]) / $needed}]
set index 0
foreach entry $order {
  lassign $entry key channel bit
  foreach {west east} {in out out in} {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    place_pin -pin_name [dict get $ring rw,$west,$channel,$bit] -layer $layer -location [list $die_x0 $y] -force_to_die_boundary
    place_pin -pin_name [dict get $ring re,$east,$channel,$bit] -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    incr index
  }
}
if {$index != [dict size $ring] / 2} {
  error "pins: [dict size $ring] ring ports, $index pairs placed"
}

# band edge
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set band_windows {}
foreach offset $supply_columns {
  lappend band_windows [expr {$middle + $offset - $supply_column_width / 2.0}] [expr {$middle + $offset + $supply_column_width / 2.0}]
}
foreach centre [symmetric_straps [micron [$core xMin]] [micron [$core xMax]] $m5_strap_pitch] {
  lappend band_windows [expr {$centre - $m5_strap_width}] [expr {$centre + $m5_strap_width}]
}
set tracks [track_positions $band_layer [expr {$die_x0 + $corner_keepout}] [expr {$die_x1 - $corner_keepout}]]
set tracks [outside_windows $tracks $band_windows]

set chains [dict size $scan_pins]
set band {}
set half [expr {$slice_count / 2}]
set control [lsort -dictionary $control]
set control_half [expr {[llength $control] / 2}]
for {set i 0} {$i < $slice_count} {incr i} {
  if {$i == $half} {
    lappend band {*}[lrange $control 0 [expr {$control_half - 1}]] $clock_port {*}[lrange $control $control_half end]
  }
  lassign [lindex $order $i] key channel bit
  lappend band {*}[lsort -dictionary [dict get $slices $channel,$bit]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$i == int(($chain + 0.5) * $slice_count / $chains)} {
      lappend band {*}[lsort [dict get $scan_pins $chain]]
    }
  }
}
if {[llength $tracks] < [llength $band]} {
  error "pins: [llength $tracks] free $band_layer tracks for [llength $band] band pins"
}
set step [expr {double([llength $tracks]) / [llength $band]}]
set index 0
foreach name $band {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer $band_layer -location [list $x $die_y0] -force_to_die_boundary
  incr index
}
puts "pins: [expr {2 * $needed}] ring pins, [llength $band] band pins on [llength $tracks] tracks"
