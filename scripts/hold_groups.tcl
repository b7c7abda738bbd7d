# Hold buffers of a routed level, counted by the endpoints that their chains protect

set database $::env(HOLD_DB)
set report_file $::env(HOLD_REPORT)
set partition_master [expr {[info exists ::env(HOLD_PARTITION)] ? $::env(HOLD_PARTITION) : ""}]
set probe [expr {[info exists ::env(HOLD_PROBE)] && $::env(HOLD_PROBE)}]
set max_depth 12

source scripts/net_procs.tcl
read_db $database
set block [ord::get_db_block]

# Repair names each buffer of its hold repair hold<N>, and no other step
# uses that name.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_group {name} {
  set name [plain_name $name]
  foreach {pattern group} {
    {^(rw|re)[0-9]*_(in|out)_} ring
    {^lc_(data|req)_in} {lane-change flit}
    {^lc_[a-z]+_(take|take_dir|grant)$} {lane-change select}
    {^lc_} {lane change}
    {^ej_[a-z]+_pop$} pop
    {^(ej_|tile_)} {tile link}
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
  return other
}

# Endpoint group of an input pin, or the empty string where the path goes on
proc pin_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock] && [$master getName] eq $::partition_master} {
    return [list partition "[plain_name [$inst getName]] [port_group $pin]"]
  }
  if {[$master isBlock]} {
    return [list "register file" [regsub {\.u_sram\.u_array$} [plain_name [$inst getName]] {}]]
  }
  if {[$master isSequential] && [string match ICG* [$master getName]]} {
    return [list "clock gate" [unit_of [$inst getName]]]
  }
  if {[$master isSequential]} {
    return [list flop [unit_of [$inst getName]]]
  }
  return {}
}

# Endpoint groups in the fanout of some nets, each with its pins, searched
# level by level up to the first level that holds an endpoint
proc fanout_groups {nets} {
  set found {}
  set seen {}
  for {set depth 0} {$depth < $::max_depth && [llength $nets] > 0 && [dict size $found] == 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict lappend found [list output [port_group [$bterm getName]]] [list [$bterm getName] [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set group [pin_group $iterm]
        if {$group ne ""} {
          dict lappend found $group [list [$iterm getName] [[$iterm getMTerm] getName]]
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $found
}

# Input ports among the nearest startpoints behind a net, none where a
# register or block comes first
proc ports_behind {net} {
  set seen {}
  set nets [list $net]
  for {set depth 0} {$depth < $::max_depth && [llength $nets] > 0} {incr depth} {
    set next {}
    set starts 0
    set ports {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          incr starts
          continue
        }
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    if {[llength $ports] > 0} {
      return $ports
    }
    if {$starts > 0} {
      return {}
    }
    set nets $next
  }
  return {}
}

# A chain starts at a hold buffer that no hold buffer drives and takes every
# hold buffer behind it.
proc chain_of {head} {
  set buffers {}
  set ends {}
  set pending [list $head]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    lappend buffers $inst
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set other 1
      }
    }
    if {$other || [llength [$net getBTerms]] > 0} {
      lappend ends $net
    }
  }
  return [list $buffers $ends]
}

set hold_buffers [lmap inst [$block getInsts] {expr {[is_hold_buffer $inst] ? $inst : [continue]}}]

# The probe adds a hold buffer that drives nothing, which must fail.
if {$probe} {
  set master [[lindex $hold_buffers 0] getMaster]
  set inst [odb::dbInst_create $block $master hold999999]
  [$inst findITerm A] connect [input_net [lindex $hold_buffers 0]]
  [$inst findITerm Y] connect [odb::dbNet_create $block hold999999_out]
  lappend hold_buffers $inst
}

set groups {}
set inputs {}
set counted 0
set chains 0
set mixed 0
set failures {}
foreach inst $hold_buffers {
  set net [input_net $inst]
  if {$net ne "NULL" && [driver $net] ne "NULL" && [is_hold_buffer [driver $net]]} {
    continue
  }
  lassign [chain_of $inst] buffers ends
  incr chains
  incr counted [llength $buffers]
  set found [fanout_groups $ends]
  if {[dict size $found] == 0} {
    lappend failures "no endpoint within $max_depth stages of [plain_name [$inst getName]]"
    continue
  }
  # A chain that reaches endpoints of several groups at the same depth counts
  # for the group with the most pins.
  set best {}
  set best_pins 0
  dict for {group pins} $found {
    if {[llength $pins] > $best_pins} {
      set best $group
      set best_pins [llength $pins]
    }
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  set ports [expr {$net ne "NULL" ? [ports_behind $net] : {}}]
  set ported [expr {[llength $ports] > 0}]
  # A chain behind ports of several groups counts for the group with the most.
  if {$ported} {
    set port_groups {}
    foreach port $ports {
      dict incr port_groups [port_group $port]
    }
    set port_group [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_groups] 0]
    dict update inputs $port_group entry {
      dict incr entry buffers [llength $buffers]
      dict incr entry chains
    }
  }
  dict update groups $best entry {
    dict incr entry buffers [llength $buffers]
    dict incr entry chains
    dict incr entry ported $ported
    foreach pin [dict get $found $best] {
      lassign $pin full name
      dict set entry "pin [regsub {\[[0-9]+\]$} $name {}]" $full 1
    }
  }
}
if {$counted != [llength $hold_buffers]} {
  lappend failures "[llength $hold_buffers] hold buffers, but $counted in chains"
}

# Report, by kind and then by group
set report [open $report_file w]
puts $report [format "%-14s %-44s %8s %7s %10s  %s" kind group buffers chains "from ports" "pins reached"]
set kinds {}
foreach group [lsort -index 0 [dict keys $groups]] {
  lassign $group kind name
  set entry [dict get $groups $group]
  set pins [lmap key [lsort [dict keys $entry]] {expr {[string match "pin *" $key] ? "[string range $key 4 end] [dict size [dict get $entry $key]]" : [continue]}}]
  dict lappend kinds $kind [list $name [dict get $entry buffers] [dict get $entry chains] [dict get $entry ported] [join $pins ", "]]
}
dict for {kind rows} $kinds {
  set total 0
  foreach row [lsort -index 1 -integer -decreasing $rows] {
    lassign $row name buffers count ported pins
    puts $report [format "%-14s %-44s %8d %7d %10d  %s" $kind $name $buffers $count $ported $pins]
    incr total $buffers
  }
  puts $report [format "%-14s %-44s %8d" $kind "(all)" $total]
}
puts $report [format "%-14s %-44s %8d %7d" total "" $counted $chains]
if {[dict size $inputs] > 0} {
  puts $report ""
  puts $report [format "%-30s %8s %7s" "chains from input ports" buffers chains]
  dict for {name entry} [lsort -stride 2 $inputs] {
    puts $report [format "%-30s %8d %7d" $name [dict get $entry buffers] [dict get $entry chains]]
  }
}
if {$mixed > 0} {
  puts $report "note: $mixed chains reach endpoints of several groups at the same depth, and count for the one with the most pins"
}
foreach failure $failures {
  puts $report "FAIL  $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "hold_groups: $verdict, [llength $hold_buffers] hold buffers in $chains chains"
close $report
puts "hold_groups: $verdict, [llength $hold_buffers] hold buffers in $chains chains"
if {$verdict ne "PASS"} {
  exit 1
}
