# Kit views and the libraries of several corners, for the stages behind the clock tree

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)
set extraction_rules $platform_dir/rcx_patterns.rules

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# libraries
# Repair sees the slow and the fast corner at once. The register file view is
# in ns and pF, so it follows the cells of each corner, whose first library
# sets the units.
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $repair_corners}]
define_corners {*}$corners
set corner_tags {slow SS fast FF typical TT}
foreach corner $corners {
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

# A stage's database with the functional constraints. Once the tree is built
# the port delays count from the registers' mean clock arrival, which the
# constraints measure as they are read, so the wires are estimated first.
proc load_stage {name {tree_built 1} {wires placement}} {
  global build_dir platform_dir clock_wire_layer
  read_db $build_dir/$name.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {$wires ne "none"} {
    estimate_parasitics -$wires
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustment dont_use_cells last_resort_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  set_dont_use [concat $dont_use_cells $last_resort_cells]
}

# Share of SLVT cells, taps, fillers and blocks aside, against the stop's leakage budget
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

# The cells of the paths still within the margin take their SLVT twins, of the
# same size and footprint, while the share stays under the limit. Repair would
# spread SLVT far wider.
proc swap_late_paths {margin wires} {
  global slvt_share_limit
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $name]} {
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  set room [expr {int($cells * $slvt_share_limit / 100.0) - $slvt}]
  for {set round 0} {$round < 3 && $room > 0} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $room <= 0 || [get_property $pin is_clock]} {
          continue
        }
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
          $inst swapMaster [$db findMaster ${stem}SL]
          incr swapped
          incr room -1
        }
      }
    }
    puts "swap_late_paths: $swapped cells on late paths made SLVT"
    if {$swapped == 0} {
      break
    }
    estimate_parasitics -$wires
  }
}

# Port paths are held to their budgets alone, and register paths keep the
# hold margin on top. On the flit inputs the two cannot both be met: the
# margin asks for a third hold buffer at the fast corner that the receive
# budget cannot pay for at the slow one. Between these two calls the port
# paths have no hold check, and the second takes that exception back.
proc hold_ports_aside {} {
  global clock_port
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_port ? [continue] : $port}}]
  set_false_path -hold -from $inputs
  set_false_path -hold -to [all_outputs]
}

proc hold_ports_back {} {
  global clock_port
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_port ? [continue] : $port}}]
  set_multicycle_path -hold -reset_path -from $inputs 0
  set_multicycle_path -hold -reset_path -to [all_outputs] 0
}

proc repair_hold {} {
  global hold_margin port_hold_margin
  hold_ports_aside
  repair_timing -hold -hold_margin $hold_margin
  hold_ports_back
  repair_timing -hold -hold_margin $port_hold_margin
}

# Hold ends that repair leaves just short, for want of a delay smaller than a
# buffer, take a slower twin of one gate on their path (SLVT to LVT, LVT to
# RVT). A swap stays only if every setup path through the gate keeps the
# setup guard. Twins share their footprint, so on a routed design no wire moves.
proc slow_hold_paths {margin guard} {
  global extraction_rules
  set db [ord::get_db]
  for {set round 0} {$round < 3} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavor]} {
          continue
        }
        set pins [get_pins -of_objects [$pin instance]]
        if {1 in [lmap other $pins {get_property $other is_clock}]} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster [$db findMaster $stem[dict get {SL L L R} $flavor]]
        if {[tcl::mathfunc::min {*}[lmap other $pins {get_property $other slack_max}]] < $guard} {
          $inst swapMaster $master
          continue
        }
        incr swapped
        break
      }
    }
    puts "slow_hold_paths: $swapped gates on short paths made slower"
    if {$swapped == 0} {
      break
    }
    extract_for_timing $extraction_rules
  }
}
