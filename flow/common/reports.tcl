# Reports of the back-end stages

# Worst and total negative slack of setup and hold at each corner
proc report_corner_slack {} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "slack %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Clock arrival at the registers, port registers, clock gates and register
# files at each corner, midway between early and late as sign-off takes it
proc clock_arrival_report {clock file} {
  set report [open $file w]
  set groups {registers {} gates {} macros {}}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict lappend groups registers $pin
    }
  }
  foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      dict lappend groups gates [get_pins -of_objects $inst -filter "name == CLK"]
    } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
          dict lappend groups macros $pin
        }
      }
    }
  }
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock ? [continue] : $port}}]
  set port_registers {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set times {}
    dict for {group pins} $groups {
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
          dict lappend times $group [list [expr {($early + $late) / 2}] [get_full_name [$pin instance]]]
        }
      }
    }
    set values [lmap entry [dict get $times registers] {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low 0.0
    set high 0.0
    set count 0
    foreach entry [dict get $times registers] {
      lassign $entry time name
      if {[dict exists $port_registers $name]} {
        set low [expr {min($low, $time - $mean)}]
        set high [expr {max($high, $time - $mean)}]
        incr count
      }
    }
    set lines {}
    lappend lines [format "clock %s %s: %d registers from %.1f to %.1f ps, mean %.1f; %d port registers from %+.1f to %+.1f of the mean" \
      $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $count $low $high]
    foreach group {gates macros} {
      if {![dict exists $times $group]} continue
      set values [lmap entry [dict get $times $group] {lindex $entry 0}]
      lappend lines [format "clock %s %s: %d %s from %.1f to %.1f ps" $clock $corner [llength $values] $group \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
  close $report
}

# The router's rule check over the whole design, written to file; returns the
# number of violations it found
proc routing_violations {file} {
  drt::check_drc -output_file $file
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      incr count [$category getMarkerCount]
    }
  }
  puts "routing violations: $count, listed in $file"
  return $count
}
