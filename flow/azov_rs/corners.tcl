# azov_rs views and libraries at all three corners, for the stages behind the clock tree

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# libraries
# Repair works at the slow and fast corners together, and the typical one
# is there for the clock slew limit. The register file view is in ns and pF,
# so it comes after the cells of each corner.
define_corners {*}$timing_corners
set corner_tags {slow SS fast FF typical TT}
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

proc micron {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustment dont_use_cells last_resort_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  set_dont_use [concat $dont_use_cells $last_resort_cells]
}

# A stage's database with the functional constraints. Once the tree is built
# the port budgets count from the registers' mean clock arrival, which the
# constraints measure when clock_tree_built is set.
proc load_stage {name {tree_built 1}} {
  global build_dir platform_dir clock_wire_layer
  read_db $build_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_wire_rc -signal {*}$::signal_wire_rc
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Share of SLVT cells, taps, fillers and blocks aside
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
