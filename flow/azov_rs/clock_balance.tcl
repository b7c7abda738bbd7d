# Where the registers of each clock land, corner by corner, and delay stages to move them

# Clock tree delay inside the partition, {min max} in ps, from its Liberty
# view of the corner, looked up at the clock pin's slew
proc partition_insertion {corner slew} {
  global macro_libs partition_master
  foreach lib [dict get $macro_libs $corner] {
    if {![string match *${partition_master}_$corner.lib $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set found {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "clock_balance: no ${kind}_clock_tree_path in $lib"
      }
      set values [split $values ,]
      if {$template eq "scalar"} {
        lappend found [lindex $values 0]
        continue
      }
      set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $template]
      if {![regexp $pattern $text -> index]} {
        error "clock_balance: no slew index for $template in $lib"
      }
      lappend found [table_value [split $index ,] $values $slew]
    }
    return $found
  }
  error "clock_balance: no view of $partition_master at the $corner corner"
}

# Linear interpolation in a one-dimensional table, held at its ends
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc rising_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_balance: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# {min max mean count} of the clock's registers in the top, blocks left out
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend times [rising_arrival $clock $pin $corner]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# {min max mean count} of the register files' clock pins
proc file_clock_arrivals {clock corner} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::partition_master} {
      continue
    }
    foreach pin $::sram_clock_pins {
      lappend times [rising_arrival $clock [get_pins [$inst getName]/$pin] $corner]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Top registers, partition clock pins and windows on fab_clk at a corner. The
# offset tells how far the middle of the partitions' registers lies behind the
# middle of the top's.
proc fabric_balance {corner} {
  set top [register_arrivals fab_clk $corner]
  set pins {}
  set firsts {}
  set lasts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set pin [get_pins [$inst getName]/fab_clk]
      set arrival [rising_arrival fab_clk $pin $corner]
      set slew [get_property $pin [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
      lassign [partition_insertion $corner $slew] inner_min inner_max
      dict set pins [$inst getName] [list $arrival $inner_min $inner_max]
      lappend firsts [expr {$arrival + $inner_min}]
      lappend lasts [expr {$arrival + $inner_max}]
    }
  }
  set partition_first [tcl::mathfunc::min {*}$firsts]
  set partition_last [tcl::mathfunc::max {*}$lasts]
  set offset [expr {($partition_first + $partition_last) / 2.0 - ([lindex $top 0] + [lindex $top 1]) / 2.0}]
  set fabric [expr {max($partition_last, [lindex $top 1]) - min($partition_first, [lindex $top 0])}]
  return [dict create offset $offset fabric $fabric spread [expr {$partition_last - $partition_first}] \
    top $top pins $pins]
}

proc report_clock_balance {file_name} {
  global timing_corners fabric_window partition_window
  set report [open $file_name w]
  set verdict PASS
  foreach corner $timing_corners {
    set balance [fabric_balance $corner]
    lassign [dict get $balance top] first last mean count
    set lines [list [format "corner %s: %d top fab_clk registers from %.1f to %.1f ps (mean %.1f)" $corner $count $first $last $mean]]
    dict for {name times} [dict get $balance pins] {
      lassign $times arrival inner_min inner_max
      lappend lines [format "  %s clock pin at %.1f ps, registers from %.1f to %.1f ps" $name $arrival \
        [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
    }
    set fabric [dict get $balance fabric]
    set spread [dict get $balance spread]
    lappend lines [format "  fabric window %.1f ps (limit %.0f, %s), partition window %.1f ps (limit %.0f, %s)" \
      $fabric $fabric_window [expr {$fabric <= $fabric_window ? "met" : "MISSED"}] \
      $spread $partition_window [expr {$spread <= $partition_window ? "met" : "MISSED"}]]
    lassign [file_clock_arrivals fab_clk $corner] first last mean count
    lappend lines [format "  register files: %d clock pins from %.1f to %.1f ps (mean %.1f)" $count $first $last $mean]
    foreach clock {fill_clk reg_clk} {
      lassign [register_arrivals $clock $corner] first last mean count
      lappend lines [format "  %s: %d registers from %.1f to %.1f ps (mean %.1f)" $clock $count $first $last $mean]
    }
    if {$fabric > $fabric_window || $spread > $partition_window} {
      set verdict FAIL
    }
    foreach line $lines {
      puts "clock balance: $line"
      puts $report $line
    }
  }
  puts "clock balance: $verdict"
  puts $report "verdict $verdict"
  close $report
  return $verdict
}

# One buffer in front of each cell given, beside it, so that any long wire
# ahead of the cell keeps its stronger driver.
proc add_delay_stages {insts prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  foreach inst $insts {
    set input [$inst findITerm A]
    set net [$input getNet]
    set name ${prefix}_[incr ::delay_stage_count]
    set stage [odb::dbInst_create $block $master $name]
    set stage_net [odb::dbNet_create $block ${name}_out]
    $stage_net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    lassign [$inst getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
  }
}

# How far a clock's top registers land ahead of the fabric registers, at the slow corner
proc clock_lead {clock} {
  expr {[lindex [register_arrivals fab_clk slow] 2] - [lindex [register_arrivals $clock slow] 2]}
}

# Cells that a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Closes a lead, in ps, that measure returns, with delay stages in front of
# the cells that select returns. One stage is timed first, the next round
# adds two thirds of what that asks for, because the first stage drives the
# heavier tree input, and later rounds close the rest.
proc close_lead {measure select prefix} {
  set lead [{*}$measure]
  set stages 0
  set stage_delay 0.0
  for {set round 0} {$round < 6 && $lead > $::balance_tolerance && $stages < $::max_balance_stages} {incr round} {
    set share [expr {$round == 1 ? 0.67 : 0.9}]
    set count [expr {$round == 0 ? 1 : max(1, int($share * $lead / $stage_delay))}]
    set count [expr {min($count, $::max_balance_stages - $stages)}]
    for {set i 0} {$i < $count} {incr i} {
      add_delay_stages [{*}$select] $prefix
    }
    incr stages $count
    detailed_placement
    estimate_parasitics -placement
    set before $lead
    set lead [{*}$measure]
    set stage_delay [expr {max(1.0, ($before - $lead) / $count)}]
    puts [format "clock balance: %s, %d stages, %.1f ps left" $prefix $stages $lead]
  }
  return $stages
}
