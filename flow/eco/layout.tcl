# Functional ECO on the frozen routed top: the patch copied in, placed among locked cells, routed and repaired

source flow/azov_rs/corners.tcl
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set rules $platform_dir/rcx_patterns.rules

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc extract_wires {spef} {
  global rules timing_corners
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc report_timing_state {label} {
  puts "eco: timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Names in the database keep brackets escaped.
proc stored_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [stored_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Edits of the patch
# Every net whose pins change is kept, so its old wires can go before routing.
set touched [dict create]
set added {}
set new_registers {}

# Repair marked its buffers dont-touch, which stops any edit of their pins,
# so the mark comes off for the edit and back on after it.
set held_marks {}

proc unmark {object} {
  global held_marks
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held_marks [list [string match *dbInst* $object] [$object getName]]
  }
}

proc join_net {iterm net} {
  unmark [$iterm getInst]
  unmark $net
  $iterm connect $net
}

proc leave_net {iterm} {
  unmark [$iterm getInst]
  unmark [$iterm getNet]
  $iterm disconnect
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc eco_disconnect {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  touch [$iterm getNet]
  leave_net $iterm
}

proc eco_new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  touch [find_net $name]
}

proc eco_add {name master pins} {
  global added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [stored_name $name]]
  foreach {pin net} $pins {
    set net [find_net $net]
    join_net [$inst findITerm $pin] $net
    touch $net
  }
  lappend added $inst
}

proc eco_reconnect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  touch [$iterm getNet]
  leave_net $iterm
  set net [find_net $net]
  join_net $iterm $net
  touch $net
}

proc eco_merge {old kept} {
  set old [find_net $old]
  set kept [find_net $kept]
  foreach iterm [$old getITerms] {
    leave_net $iterm
    join_net $iterm $kept
  }
  touch $kept
}

proc eco_remove {inst} {
  set inst [find_inst $inst]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    unmark [$iterm getNet]
  }
  unmark $inst
  odb::dbInst_destroy $inst
}

proc eco_register {name clock} {
  global new_registers
  lappend new_registers [list [find_inst [stored_name $name]] $clock]
}

# Fillers come out for the new cells' sake and go back once they are placed.
remove_fillers
global_route -start_incremental

source $eco_dir/patch.tcl
puts "eco: [llength $added] cells added, [dict size $touched] nets touched"

# Nets that lost every pin go, with their wires.
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped empty nets removed"

# First places
# Each new cell starts at the mean of the placed pins it connects to. Cells
# that only meet other new cells take their places from those in later rounds.
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] < [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $placed]}] new cells found no place"
}

# Clock and scan of the new registers
# A new register joins the nearest leaf of its clock's tree and the nearest
# chain of that domain, right after the chain's flop nearest to it, so the
# tree keeps its buffers and the chain its ports.

# Only nets that clock flops alone count as leaves, each measured from its
# nearest flop. The tree builder also names some upper branches as leaves,
# which feed leaf buffers and the register files' clock gates, and a flop hung
# there runs a buffer stage ahead of the rest (40 ps at the slow corner for
# three new flops in run rel6, which then set the fabric skew).
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks [centre [$iterm getInst]]
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
}

proc leaf_distance {sinks here} {
  return [tcl::mathfunc::min {*}[lmap place $sinks {distance $place $here}]]
}

# The scan input of the next link, found through the buffers that hold
# repair put on shift paths and the inverters, clock inverters among them,
# that setup repair may put on them. The chain ends at the buffer of its scan
# output.
proc next_link {net bit} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[llength [$output getBTerms]] > 0} {
          return $iterm
        }
        lappend pending $output
      }
    }
  }
  error "eco: chain $bit breaks at [$net getName]"
}

# The clock port that reaches a flop, through the tree's buffers and
# inverters and the clock gates, so that a chain that begins behind a
# clock gate is known by its clock too.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "eco: no clock port found for [$inst getName]"
}

proc chain_links {bit} {
  global block scan_in_port
  set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
  set links {}
  while 1 {
    set link [next_link $net $bit]
    lappend links $link
    if {[[$link getMTerm] getName] ne "SI"} {
      return $links
    }
    set net [[[$link getInst] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "eco: chain $bit stops at [[$link getInst] getName], whose output drives nothing"
    }
  }
}

set chains [dict create]
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  dict set chains $bit [chain_links $bit]
}

foreach entry $new_registers {
  lassign $entry inst clock
  set here [centre $inst]

  set best ""
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {![string match "clknet_leaf_*_${clock}*" [$net getName]]} {
      continue
    }
    set gap [leaf_distance $sinks $here]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock for [$inst getName]"
  }
  join_net [$inst findITerm CLK] [lindex $best 0]
  touch [lindex $best 0]

  set nearest ""
  dict for {bit links} $chains {
    if {[llength $links] > $scan_max_length} {
      continue
    }
    if {[clock_port [[lindex $links 0] getInst]] ne $clock} {
      continue
    }
    foreach link $links {
      set gap [distance [centre [$link getInst]] $here]
      if {$nearest eq "" || $gap < [lindex $nearest 2]} {
        set nearest [list $bit $link $gap]
      }
    }
  }
  if {$nearest eq ""} {
    error "eco: no chain of $clock with room for [$inst getName]"
  }
  lassign $nearest bit link
  set links [dict get $chains $bit]
  set position [lsearch -exact $links $link]
  set flop [$link getInst]
  if {[[$link getMTerm] getName] ne "SI"} {
    set flop [[lindex $links [expr {$position - 1}]] getInst]
  }
  set feed [$link getNet]
  set output [[$inst findITerm QN] getNet]
  leave_net $link
  join_net $link $output
  join_net [$inst findITerm SI] $feed
  join_net [$inst findITerm SE] [[$flop findITerm SE] getNet]
  foreach net [list $feed $output [[$inst findITerm SE] getNet]] {
    touch $net
  }
  dict set chains $bit [linsert $links $position [$inst findITerm SI]]
  puts "eco: [$inst getName] on [[lindex $best 0] getName], chain $bit before [[$link getInst] getName],\
    [expr {[llength [dict get $chains $bit]] - 1}] flops"
}
# The scan enable branches that the chains' flops hang on are near the slew
# limit (0.324 ns at the branch that chain 64 takes, by sign-off), and 16 more
# SE pins put the new flops 11 ps over it. Each branch that new flops join
# therefore feeds them through one buffer of their own, placed among them.
set scan_enable_groups [dict create]
foreach entry $new_registers {
  set inst [lindex $entry 0]
  dict lappend scan_enable_groups [[[$inst findITerm SE] getNet] getName] $inst
}
set group 0
dict for {branch insts} $scan_enable_groups {
  set name eco_scan_enable_$group
  odb::dbNet_create $block $name
  set buffer [odb::dbInst_create $block [$db findMaster $eco_scan_enable_buffer] eco_scan_enable_buffer_$group]
  join_net [$buffer findITerm A] [find_net $branch]
  join_net [$buffer findITerm Y] [find_net $name]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    leave_net [$inst findITerm SE]
    join_net [$inst findITerm SE] [find_net $name]
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch [find_net $branch]
  touch [find_net $name]
  puts "eco: [$buffer getName] drives [llength $insts] new SE pins from $branch"
  incr group
}

global_connect
set marked 0
foreach mark $held_marks {
  lassign $mark is_inst name
  set object [expr {$is_inst ? [$block findInst $name] : [$block findNet $name]}]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
    incr marked
  }
}
puts "eco: dont-touch marks put back on $marked objects"

# Placement
# Only new cells move: the rest are locked around the legalizer.
proc place_new_cells {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set movable [dict create]
foreach inst $added {
  dict set movable [$inst getName] 1
}
place_new_cells $movable
check_placement -verbose

# Routing of the changed nets
proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_patch.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

define_process_corner -ext_model_index 0 X
extract_wires $eco_dir/patch.spef
report_timing_state "after the patch"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/setup_patch.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/hold_patch.rpt

# Repair
# Setup and hold at every corner. Setup repair only sizes cells, since each
# buffer counts against the ECO's 200 instances, and hold takes what buffers
# it needs. Only the cells that repair adds or widens move, so the routes of
# the rest stay.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Sizing may spend area freely on the few paths that the patch made late.
set eco_area_per_period 30
repair_settings $eco_area_per_period

# A base net that the patch gives new loads far from its driver can break
# the slew limit, and sizing for setup does not see it: the net feeding the
# twelve new grant terms did (0.52 ns at the slow corner, run rel5).
repair_design
repair_timing_in_place -setup -setup_margin $eco_patch_setup_margin -skip_buffering -skip_gate_cloning

# Paths still late take the SLVT twins of their cells, which share the
# footprint, since repair keeps SLVT for last resort and leaves them alone.
# Clock gates and clock buffers stay as they are, because the tree is frozen.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_patch_setup_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [clock_cell $inst]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        $inst swapMaster [$db findMaster ${stem}SL]
        incr swapped
      }
    }
  }
  puts "eco: $swapped cells on late paths made SLVT"
  if {$swapped == 0} {
    break
  }
  repair_timing_in_place -setup -setup_margin $eco_patch_setup_margin -skip_buffering -skip_gate_cloning
}
repair_timing_in_place -hold -hold_margin $eco_hold_margin
# Twins of the same width stay where they are; new and wider cells move.
set movable [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set movable $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[[$db findMaster [dict get $masters $name]] getWidth] != [[$inst getMaster] getWidth]} {
      dict set movable $name 1
    }
  }
}
puts "eco: repair added [dict size $movable] cells or wider ones, and resized $resized"
place_new_cells $movable
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_repair.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# A net that the router left with a wiring fault, such as a ring of its own
# metal, is routed again from its global route, up to three times.
for {set round 0} {$round < 3 && [wiring_faults] > 0} {incr round} {
  set faulty [wiring_fault_nets]
  puts "eco: wiring faults on [llength $faulty] nets, routed again: $faulty"
  global_route -start_incremental
  destroy_wires $faulty
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_faults.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# Finish
# The database and DEF are written ahead of extraction, which drops the router's patches.
filler_placement $fill_cells
global_connect
check_placement -verbose
routing_check $report_dir/drc_final.rpt
set file [open $report_dir/drc_final.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set faults [wiring_faults]
puts "eco: $violations router violations and $faults wiring faults"
if {$violations > 0 || $faults > 0} {
  error "eco: the routed patch has $violations router violations and $faults wiring faults"
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

extract_wires $eco_dir/final.spef
source flow/azov_rs/clock_balance.tcl
report_clock_balance $report_dir/balance.rpt
report_design_area
report_vt_share
report_timing_state "final"
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
