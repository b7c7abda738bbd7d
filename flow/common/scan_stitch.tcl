# Scan chains stitched by location, one clock domain each, and a buffer tree for scan enable

source flow/common/setup.tcl
load_stage 4_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $port_buffer_cell]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates, with the number of inversions on the way.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return "[[lindex $ports 0] getName]/[expr {$inversions % 2}]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      if {[regexp {INV} $master]} {
        incr inversions
      }
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port found for [$inst getName]"
}

# Flops by domain, and within a domain by cluster: a gap in x wider than
# scan_cluster_gap parts the clusters, so no chain runs across an empty stretch.
# A cluster too small for a chain of its own joins its nearest neighbour.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
set clusters [dict create]
dict for {domain flops} $domains {
  set placed [lsort -real -index 0 [lmap inst $flops {list {*}[centre $inst] $inst}]]
  set part 0
  set parts [dict create]
  set last [lindex $placed 0 0]
  foreach member $placed {
    if {[lindex $member 0] - $last > $scan_cluster_gap} {
      incr part
    }
    set last [lindex $member 0]
    dict lappend parts $part $member
  }
  dict for {part members} $parts {
    if {[llength $members] < $scan_cluster_min && [dict size $parts] > 1} {
      set others [lmap key [dict keys $parts] {expr {$key == $part ? [continue] : $key}}]
      set neighbour [lindex [lsort -integer -command {apply {{a b} {upvar part part; expr {abs($a - $part) - abs($b - $part)}}}} $others] 0]
      dict set parts $neighbour [lsort -real -index 0 [concat [dict get $parts $neighbour] $members]]
      dict unset parts $part
    }
  }
  dict for {part members} $parts {
    dict set clusters "$domain $part" $members
  }
}

# Each cluster gets enough chains for the length limit, and the spare chain
# inputs go to whichever cluster then has the longest chains.
set bits {}
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  lappend bits $bit
}
set chain_counts [dict create]
dict for {cluster members} $clusters {
  dict set chain_counts $cluster [expr {int(ceil(double([llength $members]) / $scan_max_length))}]
}
set used [tcl::mathop::+ {*}[dict values $chain_counts]]
if {$used > $scan_chains} {
  error "scan_stitch: $used chains needed, $scan_chains scan inputs"
}
for {} {$used < $scan_chains} {incr used} {
  set longest ""
  set longest_length 0
  dict for {cluster members} $clusters {
    set length [expr {double([llength $members]) / [dict get $chain_counts $cluster]}]
    if {$length > $longest_length} {
      set longest $cluster
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}

# Split each cluster into strips of equal count by x.
set groups {}
dict for {cluster placed} $clusters {
  set domain [lindex $cluster 0]
  set count [dict get $chain_counts $cluster]
  set size [expr {double([llength $placed]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set members [lrange $placed [expr {int(round($i * $size))}] [expr {int(round(($i + 1) * $size)) - 1}]]
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] $domain $members]
  }
}

# Strips and chain ports pair up from west to east.
set groups [lsort -real -index 0 $groups]
set ports {}
foreach bit $bits {
  lappend ports [list [port_x "$scan_in_port\[$bit\]"] $bit]
}
set ports [lsort -real -index 0 $ports]

# A chain runs up the west half of its strip and back down the east half, so
# it starts and ends near its ports; it turns the other way where they are north.
set lengths {}
foreach group $groups port $ports {
  lassign $group mean_x domain members
  set bit [lindex $port 1]
  set middle [expr {[llength $members] / 2}]
  set west [lsort -real -index 1 [lrange $members 0 [expr {$middle - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $members $middle end]]
  set chain [concat $west $east]
  set ys [lmap member $chain {lindex $member 1}]
  set group_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {[port_y "$scan_in_port\[$bit\]"] > $group_middle} {
    set chain [lreverse $chain]
  }
  set chain [lmap member $chain {lindex $member 2}]

  # A chain must not end on the first stage of a synchronizer, so the last
  # flop that is none moves to the end.
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $sync_first_stage_pattern [[lindex $chain $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $bit holds only first synchronizer stages"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  # The scan input reaches the first flop through a port buffer, as every other input does.
  set input [$block findBTerm "$scan_in_port\[$bit\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$scan_in_port\[$bit\]"]
    $input connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
  set net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu [port_x "$scan_in_port\[$bit\]"]] [dbu [port_y "$scan_in_port\[$bit\]"]]
  $buffer setPlacementStatus PLACED
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The last flop drives the scan output through a port buffer, which takes
  # the place of the tie that held the output low.
  set output [$block findBTerm "$scan_out_port\[$bit\]"]
  set old [$output getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [driver_of $old]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$old ne "NULL"} {
      $output disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$bit"]
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net
    $buffer setLocation [dbu [port_x "$scan_out_port\[$bit\]"]] [dbu [port_y "$scan_out_port\[$bit\]"]]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net
  lappend lengths [llength $chain]
  puts [format "scan_stitch: chain %d, %s, %d flops from x %.1f" $bit $domain [llength $chain] $mean_x]
}

# Ties and buffers left driving nothing go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Scan enable reaches every flop and clock gate through a tree of buffers,
# built from the loads upwards, each buffer at the centre of its group. The
# buffers that earlier repair put on the net give way to it. Scan enable is
# held by case analysis in the functional constraints, so later repair would
# take the tree apart; it is marked dont-touch to keep it.
set net [[$block findBTerm $scan_enable_port] getNet]
$net setDoNotTouch 0
set loads {}
set pending [list $net]
while {[llength $pending] > 0} {
  set pending [lassign $pending branch]
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      odb::dbInst_destroy $inst
      if {[llength [$output getBTerms]] > 0} {
        error "scan_stitch: $scan_enable_port also drives a port"
      }
    } else {
      lappend loads $iterm
    }
  }
  if {$branch ne $net} {
    odb::dbNet_destroy $branch
  }
}
foreach iterm $loads {
  $iterm disconnect
}
set tree_master [$db findMaster $scan_enable_buffer]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set depth 0
set buffers 0
set tree {}
while {[llength $loads] > 1} {
  set group_count [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
  set columns [expr {min($group_count, max(1, int(round(sqrt($group_count * $aspect)))))}]
  set placed {}
  foreach iterm $loads {
    lappend placed [list {*}[centre [$iterm getInst]] $iterm]
  }
  set placed [lsort -real -index 0 $placed]
  set column_size [expr {int(ceil(double([llength $placed]) / $columns))}]
  set next {}
  for {set start 0} {$start < [llength $placed]} {incr start $column_size} {
    set column [lsort -real -index 1 [lrange $placed $start [expr {$start + $column_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $scan_enable_fanout} {
      set members [lrange $column $first [expr {$first + $scan_enable_fanout - 1}]]
      set buffer [odb::dbInst_create $block $tree_master "scan_enable_tree_${depth}_$buffers"]
      set branch [odb::dbNet_create $block "scan_enable_branch_${depth}_$buffers"]
      [$buffer findITerm Y] connect $branch
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      $buffer setLocation [dbu [expr {$sum_x / [llength $members]}]] [dbu [expr {$sum_y / [llength $members]}]]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net
      lappend tree $buffer $branch
      lappend next $input
      incr buffers
    }
  }
  set loads $next
  incr depth
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan_stitch: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, scan enable tree of $buffers buffers in $depth levels"

save_stage 5_scan_stitch
