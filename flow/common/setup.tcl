# Kit views, libraries and settings that every layout stage reads

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/settings/$level.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# libraries of the corner
set corner_tags {slow SS fast FF typical TT}
set tag [dict get $corner_tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The register files come with a typical view only, so every corner reads it.
# It is read last because it is in ns and pF, and the first library sets the units.
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}

proc micron {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Centres of alternating power and ground straps between low and high,
# placed so that the pattern maps onto itself when mirrored about its middle.
proc symmetric_straps {low high pitch} {
  set half [expr {$pitch / 2.0}]
  set middle [expr {($low + $high) / 2.0}]
  set count [expr {int(floor(($high - $low) / $half))}]
  if {$count % 2 == 0} {
    incr count -1
  }
  set first [expr {$middle - ($count - 1) * $half / 2.0}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {$first + $i * $half}]
  }
  return $centres
}

# Loads a saved stage with its constraints and wire values.
proc load_stage {name} {
  global build_dir platform_dir
  read_db $build_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_signal_wires
}

# Signal wire values for estimates, where a level gives its own in place of
# the kit's single figure for every layer.
proc set_signal_wires {} {
  global signal_wire_rc
  if {[info exists signal_wire_rc]} {
    set_wire_rc -signal {*}$signal_wire_rc
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# The kit's tracks, with the offsets of some layers moved.
proc make_layout_tracks {} {
  global platform_dir track_y_offsets
  source $platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  foreach {name offset} $track_y_offsets {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $name]]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x_step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set y_step [expr {[lindex $ys 1] - [lindex $ys 0]}]
    odb::dbTrackGrid_destroy $grid
    make_tracks $name -x_offset [micron [expr {[lindex $xs 0] % $x_step}]] -x_pitch [micron $x_step] \
      -y_offset $offset -y_pitch [micron $y_step]
  }
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustment dont_use_cells last_resort_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  set_dont_use [concat $dont_use_cells $last_resort_cells]
}

# Share of SLVT cells, taps and fillers aside, against the stop's leakage budget.
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
