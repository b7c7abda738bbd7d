# Repeaters of a level's database, by the rule that named them and the class of the net they drive

set database $::env(REPEATER_DB)
set report_file $::env(REPEATER_REPORT)
set list_file [expr {[info exists ::env(REPEATER_LIST)] ? $::env(REPEATER_LIST) : ""}]
set partition_master [expr {[info exists ::env(REPEATER_PARTITION)] ? $::env(REPEATER_PARTITION) : ""}]
set probe [expr {[info exists ::env(REPEATER_PROBE)] && $::env(REPEATER_PROBE)}]
set max_depth 40

source scripts/net_procs.tcl
read_db $database
set block [ord::get_db_block]

# Repair names each buffer after the rule that put it in: rebuffer for
# timing, load_slew for slew and capacitance, max_length for wire length,
# split and fanout for fanout. The flow's scan enable tree counts too.
set rule_names {
  {^rebuffer[0-9]+$} timing
  {^load_slew[0-9]+$} {slew and load}
  {^max_length[0-9]+$} {wire length}
  {^wire[0-9]+$} {wire length}
  {^(split|fanout)[0-9]+$} fanout
  {^buffer[0-9]+$} other
  {^scan_enable_tree_} {scan enable tree}
}

proc rule_of {inst} {
  set name [plain_name [$inst getName]]
  foreach {pattern rule} $::rule_names {
    if {[regexp $pattern $name]} {
      return $rule
    }
  }
  return ""
}

# Port and pin groups, by prefix
proc pin_group {name} {
  set name [plain_name $name]
  foreach {pattern group} {
    {^lc_(data|req)_offer(\[|$)} {lane-change offers out}
    {^lc_(data|req)_in(\[|$)} {lane-change flits in}
    {^lc_} {lane-change control}
    {^ej_} {ejection heads and counts}
    {^(rw|re)[0-9]*_(in|out)_} {ring ports}
    {^tile_} {tile port}
    {^fill_} {fill bus}
    {^reg_} {register port}
    {^scan_} scan
    {^(cfg_|strap_)} configuration
    {^st_} status
    {_rst_n$} reset
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return {other pins}
}

# Unit of a cell: its path down to the first module instance (u_*)

# Ends of a net beyond repeaters and port buffers: the first driver and
# the loads, each as a partition pin, a port or a unit's cell.
proc is_through {inst} {
  if {[rule_of $inst] ne ""} {
    return 1
  }
  set name [plain_name [$inst getName]]
  regexp {^(input|output)[0-9]+$|^port_buffer_} $name
}

proc end_name {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      return "partition [pin_group [[$iterm getMTerm] getName]]"
    }
    return "register files"
  }
  return "logic [unit_of [$inst getName]]"
}

proc source_of {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [pin_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_through $inst] && $depth < $::max_depth} {
        set upstream [input_net $inst]
        if {$upstream ne "NULL"} {
          return [source_of $upstream [expr {$depth + 1}]]
        }
      }
      return [end_name $iterm]
    }
  }
  return "undriven"
}

proc sinks_of {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set sinks "port [pin_group [$bterm getName]]" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_through $inst] && $depth < $::max_depth} {
      set downstream [output_net $inst]
      if {$downstream ne "NULL"} {
        foreach sink [sinks_of $downstream [expr {$depth + 1}]] {
          dict set sinks $sink 1
        }
        continue
      }
    }
    dict set sinks [end_name $iterm] 1
  }
  dict keys $sinks
}

# Net class: the partition pins or ports at either end name it, else the
# unit of the driving logic.
proc net_class {source sinks} {
  foreach end [concat [list $source] $sinks] {
    if {[string match "partition *" $end]} {
      return $end
    }
  }
  foreach end [concat [list $source] $sinks] {
    if {[string match "port *" $end]} {
      return $end
    }
  }
  if {[string match "register files" $source] || [lsearch -exact $sinks "register files"] >= 0} {
    return "register files"
  }
  return $source
}

# The probe adds a repeater whose input nothing drives, which must fail.
if {$probe} {
  set probe_inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] rebuffer999999]
}

set counts {}
set by_rule {}
set by_class {}
set unclassed {}
set listing {}
foreach inst [$block getInsts] {
  set rule [rule_of $inst]
  if {$rule eq ""} {
    continue
  }
  set in [input_net $inst]
  if {$in eq "NULL"} {
    lappend unclassed [plain_name [$inst getName]]
    continue
  }
  set source [source_of $in 0]
  if {$source eq "undriven"} {
    lappend unclassed [plain_name [$inst getName]]
    continue
  }
  set class [net_class $source [sinks_of $in 0]]
  dict incr by_rule $rule
  dict incr by_class $class
  dict incr counts [list $class $rule]
  lappend listing [list [plain_name [$inst getName]] [[$inst getMaster] getName] $rule $class]
}

# Report
set rules [lsort [dict keys $by_rule]]
set report [open $report_file w]
puts $report "repeaters of $database"
puts $report [format "%-44s %8s  %s" "net class" total [join [lmap rule $rules {format %14s $rule}] " "]]
foreach class [lsort [dict keys $by_class]] {
  set row {}
  foreach rule $rules {
    set key [list $class $rule]
    lappend row [format %14d [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
  }
  puts $report [format "%-44s %8d  %s" $class [dict get $by_class $class] [join $row " "]]
}
set total [tcl::mathop::+ 0 {*}[dict values $by_class]]
puts $report [format "%-44s %8d  %s" total $total [join [lmap rule $rules {format %14d [dict get $by_rule $rule]}] " "]]
foreach name [lrange $unclassed 0 9] {
  puts $report "FAIL  no driven input for $name"
}
set verdict [expr {[llength $unclassed] ? "FAIL" : "PASS"}]
puts $report "repeater_classes: $verdict, $total repeaters classed, [llength $unclassed] without a driven input"
close $report
if {$list_file ne ""} {
  set out [open $list_file w]
  foreach row $listing {
    puts $out [join $row "\t"]
  }
  close $out
}
puts "repeater_classes: $verdict, $total repeaters, [llength $unclassed] without a driven input"
if {$verdict ne "PASS"} {
  exit 1
}
