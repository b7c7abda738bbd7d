# azov_rs clock trees and the balance of the partitions against the top

source flow/azov_rs/corners.tcl
load_stage 6_place_detail 0
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]

# Band centre, between the inner partitions
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set partitions [lsort -dictionary [dict keys $boxes]]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band_y0 [[dict get $boxes [lindex $partitions 2]] yMax]
set band_y1 [[dict get $boxes [lindex $partitions 1]] yMin]
set centre_y [expr {($band_y0 + $band_y1) / 2}]

# Register file clock gates
# Each gate moves beside its file's clock pin, and the pins stay on their
# gates while the tree is built. The builder then counts the gate's delay,
# sizes the gate and puts a buffer behind it, and the files land 15 to 35 ps
# ahead of the registers' mean, which leaves less of their 50 ps hold to
# buffers. Taken off the tree during the build and put back on their gates
# after it, the files landed one gate delay late (50 to 80 ps at the slow
# corner), and their pins took 1,554 hold buffers in place of 211.
set sram_gates 0
set gate_master [$db findMaster $sram_clock_gate_cell]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} {
    continue
  }
  set box [$inst getBBox]
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    $gate swapMaster $gate_master
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - [dbu $sram_gate_offset] - [$gate_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + [dbu $sram_gate_offset]}]
    }
    $gate setLocation $x $pin_y
    incr sram_gates
  }
}
puts "cts: $sram_gates register file clock gates moved to their pins"

# A new buffer's output net takes its name with _out, since the sign-off
# netlist reader refuses an instance named like a net.
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# fab_clk root
# The root stands at the band centre and feeds the top's register tree and,
# once that is built, one branch to each partition. The partition pins are
# off the net while the tree is built, so that it balances the top's
# registers alone.
set port_net [[$block findBTerm fab_clk] getNet]
set loads [$port_net getITerms]
set root_net [add_buffer fab_clk_root $clock_root_cell $centre_x $centre_y $port_net]
set partition_pins {}
foreach iterm $loads {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
  } else {
    $iterm connect $root_net
  }
}
detailed_placement
[$block findInst fab_clk_root] setPlacementStatus FIRM

# Register trees
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells

# Partition branches
# Each ends in a driver just outside the clock pin at the middle of the band
# side. The outer partitions' branches cross the inner ones on the top layer.
set root_net [[[$block findInst fab_clk_root] findITerm Y] getNet]
set step [dbu $partition_driver_offset]
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set towards_band [expr {$pin_y < $centre_y ? 1 : -1}]
  set branch_net [add_buffer fab_clk_$name $partition_clock_driver $pin_x [expr {$pin_y + $towards_band * $step}] $root_net]
  $pin connect $branch_net
}
detailed_placement
foreach name $partitions {
  [$block findInst fab_clk_$name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# Partition balance
# The partitions' registers, at their pins' arrival plus the insertion delay
# of the partition's view, should land in the middle of the top's. Delay
# stages go into the four branches alike or ahead of the register tree,
# whichever side is early.
set ::delay_stage_count 0
set branch_drivers [lmap name $partitions {$block findInst fab_clk_$name}]
proc partitions_early {} {
  expr {-[dict get [fabric_balance slow] offset]}
}
proc partitions_late {} {
  dict get [fabric_balance slow] offset
}
proc register_tree_tops {} {
  set root_net [[[[ord::get_db_block] findInst fab_clk_root] findITerm Y] getNet]
  lmap inst [net_loads $root_net] {expr {[string match fab_clk_$::partition_pattern [$inst getName]] ? [continue] : $inst}}
}
close_lead partitions_early [list lindex $branch_drivers] fab_clk_branch_delay
close_lead partitions_late register_tree_tops fab_clk_tree_delay

# Branch trim
# A partition's own registers spread over about 30 ps, which leaves its
# clock pin only a few ps against the others in the 40 ps window. The
# branches differ by their wires, so each driver in turn takes the size
# that brings the four pins closest together at the slow corner.
proc pin_spread {} {
  set arrivals [lmap driver $::branch_drivers {
    rising_arrival fab_clk [get_pins [regsub {^fab_clk_} [$driver getName] {}]/fab_clk] slow
  }]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
set spread [pin_spread]
puts [format "clock balance: partition pins %.1f ps apart" $spread]
foreach driver $branch_drivers {
  set best [[$driver getMaster] getName]
  foreach cell $partition_trim_cells {
    $driver swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set trial [pin_spread]
    if {$trial < $spread - 0.1} {
      set spread $trial
      set best $cell
    }
  }
  $driver swapMaster [$db findMaster $best]
}
detailed_placement
estimate_parasitics -placement
puts [format "clock balance: partition pins %.1f ps apart after the trim" [pin_spread]]

# Fill and register clocks
# Scan ports are timed against all three clocks, so the fill and register
# trees are brought up to the fabric registers' mean to keep those budgets
# alike.
foreach clock {fill_clk reg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  close_lead [list clock_lead $clock] [list net_loads $port_net] ${clock}_delay
}

# Trunk, branches and balance stages stay as built, and repair leaves them alone.
foreach inst [$block getInsts] {
  if {[regexp {^(fab_clk_|fill_clk_delay|reg_clk_delay)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

report_clock_balance $report_dir/cts_balance.rpt
report_design_area
save_stage 7_cts
