# Flat timing of the stop, every partition copy linked in with its own parasitics

# inputs
set platform_dir $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set macros $::env(FLAT_MACROS)
set blocks $::env(FLAT_BLOCKS)
set top_spef_dir $::env(FLAT_TOP_SPEF)
set block_spef_dir $::env(FLAT_BLOCK_SPEF)
set modes $::env(FLAT_MODES)
set corners $::env(FLAT_CORNERS)
set out_dir $::env(FLAT_OUT)
set top_timing_dir $::env(FLAT_TOP_TIMING)
set pending_file $::env(FLAT_PENDING)
set skew_clock fab_clk
set clocks_of_stop {fab_clk fill_clk reg_clk}
file mkdir $out_dir
file delete $out_dir/summary.tsv $out_dir/arrivals_$skew_clock.tsv $out_dir/port_references.tsv

# kit views
# The register files have a typical view only, which each corner reads last
# because it is in ns and pF.
define_corners {*}$corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
set corner_tags {slow SS fast FF typical TT}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

foreach netlist $netlists {
  read_verilog $netlist
}

# The top's parasitics of one corner, then each partition copy's under its
# instance, from files named after the kit's corner (SS.spef). A level
# without a folder is timed with no wires, which serves only to try the
# script on placed netlists.
proc read_parasitics {corner} {
  global top_spef_dir block_spef_dir blocks corner_tags
  set read {}
  set file [dict get $corner_tags $corner].spef
  foreach dir [list $top_spef_dir $block_spef_dir] paths [list {{}} $blocks] {
    if {$dir eq ""} {
      lappend read none
      continue
    }
    if {![file readable $dir/$file]} {
      error "flat_timing: no parasitics $dir/$file"
    }
    foreach path $paths {
      if {$path eq ""} {
        read_spef -corner $corner $dir/$file
      } else {
        read_spef -corner $corner -path $path $dir/$file
      }
    }
    lappend read extracted
  }
  return "top [lindex $read 0], partitions [lindex $read 1]"
}

# Port budgets
# The top's SDC sets its port delays against the register nearest its
# clock's mean arrival, which the sign-off command's helper finds among the
# registers of the session. Linked flat, those include the partitions', whose
# own trees put the mean later, so the flat budgets would differ from those
# signed off. The sign-off run takes that register for each corner apart, so
# the register that it took for each clock is read from its effective SDC of
# the mode and corner, and each corner is timed in a session of its own with
# the mode's SDC read from a copy whose at_mean_arrival calls name that
# corner's register. Without a sign-off run (placed netlists) the SDC is read
# as it stands.
proc signed_off_references {mode corner} {
  global top_timing_dir corner_tags
  set file $top_timing_dir/$mode/[dict get $corner_tags $corner]/effective.sdc
  if {![file readable $file]} {
    error "flat_timing: no effective SDC $file of the top's sign-off run"
  }
  set references [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp -- {-reference_pin } $line]} {
      continue
    }
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      close $handle
      error "flat_timing: a port delay of $file that this script can't read: $line"
    }
    dict lappend references $clock $pin
  }
  close $handle
  set chosen [dict create]
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
      error "flat_timing: $file references $clock at [llength $pins] registers: $pins"
    }
    dict set chosen $clock [lindex $pins 0]
  }
  if {![dict size $chosen]} {
    error "flat_timing: $file has no port delay with a reference pin"
  }
  return $chosen
}

proc flat_reference {clock} {
  global port_references
  if {![dict exists $port_references $clock]} {
    error "flat_timing: the top's sign-off run referenced no port delay to $clock"
  }
  set pin [get_pins [dict get $port_references $clock]]
  if {[llength $pin] != 1} {
    error "flat_timing: no pin [dict get $port_references $clock] in the flat stop"
  }
  return [list -clock $clock -reference_pin $pin]
}

proc mode_sdc {mode corner} {
  global top top_timing_dir out_dir port_references
  if {$top_timing_dir eq ""} {
    return constraints/${top}_$mode.sdc
  }
  set port_references [signed_off_references $mode $corner]
  set copy $out_dir/sdc_${mode}_$corner
  file delete -force $copy
  file mkdir $copy
  set replaced 0
  foreach file [glob constraints/*.sdc] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    incr replaced [regsub -all {\[at_mean_arrival } $text {[flat_reference } text]
    set handle [open $copy/[file tail $file] w]
    puts -nonewline $handle $text
    close $handle
  }
  if {$replaced == 0} {
    error "flat_timing: no at_mean_arrival call in constraints/*.sdc to take the signed-off references"
  }
  set lines {}
  dict for {clock pin} $port_references {
    lappend lines "$mode\t$corner\t$clock\t$pin"
  }
  set handle [open $out_dir/port_references.tsv a]
  puts $handle [join $lines "\n"]
  close $handle
  return $copy/${top}_$mode.sdc
}

# Worst endpoint and slack of a report in end format. A report with no path
# is an error, since the stop has paths of every kind asked for.
proc worst_end {report} {
  set worst {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $endpoint $slack]
      }
    }
  }
  if {$worst eq ""} {
    error "flat_timing: no path in the report:\n$report"
  }
  return $worst
}

# Worst endpoint and slack of each path group of a report in end format
proc group_ends {report} {
  set groups [dict create]
  set group ""
  foreach line [split $report "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} [string trim $line] -> group]} {
      continue
    }
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> endpoint slack]} {
      if {$group eq ""} {
        error "flat_timing: a path before any group heading:\n$report"
      }
      if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 1]} {
        dict set groups $group [list $endpoint $slack]
      }
    }
  }
  return $groups
}

proc block_cells {names} {
  set cells {}
  foreach name $names {
    lappend cells {*}[get_cells $name/*]
  }
  return $cells
}

# rows of the summary: check mode corner slack_ps endpoint
set rows {}
set parasitics ""

set all_corners $corners
set arrival_lines {}
foreach mode $modes {
 foreach pass_corner $all_corners {
  # One session for each mode and corner, since each corner's port budgets
  # count from its own register. Linking afresh clears the constraints and
  # parasitics of the last session.
  set corners [list $pass_corner]
  link_design -hier $top
  set parasitics [read_parasitics $pass_corner]
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode $pass_corner]
  set_propagated_clock [all_clocks]

  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {slew capacitance} \
        -digits 1 > $out_dir/${mode}_${corner}_$check.rpt
      with_output_to_variable ends {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1
      }
      lappend rows [list $check $mode $corner {*}[lreverse [worst_end $ends]]]
    }
  }

  # scan enable
  # Shift mode times the enable from its port to every scan flop and clock
  # gate of both levels. Setup has a row for each capture clock, whose slack
  # gives the settle time, and one for the paths under the register port's
  # bound. A report without a path fails, as it does once the enable is
  # held, which the probe shows at the first corner.
  if {$mode eq "shift"} {
    foreach corner $corners {
      with_output_to_variable ends {
        report_checks -path_delay max -scenes $corner -from [get_ports scan_en] -format end -digits 1
      }
      set groups [group_ends $ends]
      foreach group [concat $clocks_of_stop [list {path delay}]] {
        if {![dict exists $groups $group]} {
          error "flat_timing: no setup path from scan_en in group $group at $corner"
        }
        set name [expr {$group eq "path delay" ? "bounded" : $group}]
        lappend rows [list scan_enable_setup_$name $mode $corner {*}[lreverse [dict get $groups $group]]]
      }
      with_output_to_variable ends {
        report_checks -path_delay min -scenes $corner -from [get_ports scan_en] -format end -digits 1
      }
      lappend rows [list scan_enable_hold $mode $corner {*}[lreverse [worst_end $ends]]]
    }
    if {$pass_corner eq [lindex $all_corners 0]} {
      set_case_analysis 1 [get_ports scan_en]
      with_output_to_variable ends {
        report_checks -path_delay max -scenes [lindex $corners 0] -from [get_ports scan_en] -format end -digits 1
      }
      set enable_probe [expr {[catch {worst_end $ends}] ? "unseen" : "timed"}]
      unset_case_analysis [get_ports scan_en]
    }
  }

  # paths between partitions
  # Lane changes and the merge's pops join partitions in functional mode
  # only. No scan path does.
  if {$mode ne "func"} {
    continue
  }
  foreach block $blocks {
    set targets [block_cells $block]
    set sources [block_cells [lsearch -all -inline -not -exact $blocks $block]]
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        with_output_to_variable ends {
          report_checks -path_delay $delay -scenes $corner -from $sources -to $targets -format end -digits 1
        }
        lappend rows [list between_$check $mode $corner {*}[lreverse [worst_end $ends]]]
      }
    }
  }

  # fabric clock arrivals
  # Register files are left out, since they are no registers of the tree.
  foreach pin [all_registers -rise_clock $skew_clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {$cell in $macros} {
      continue
    }
    foreach corner $corners {
      with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
      }
      if {![regexp "\\($skew_clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "flat_timing: no rising arrival of $skew_clock at $name:\n$text"
      }
      lappend arrival_lines "$corner\t$name\t$early\t$late"
    }
  }

  # probe
  # The first partition's cells are made half as slow again. Its paths must
  # then fail at the first corner, and read worse than before. Partitions
  # linked as empty boxes would show no change.
  if {[info exists ::env(FLAT_PROBE)] && $::env(FLAT_PROBE) && $pass_corner eq [lindex $all_corners 0]} {
    set slowed [block_cells [lindex $blocks 0]]
    set corner [lindex $corners 0]
    with_output_to_variable ends {
      report_checks -path_delay max -scenes $corner -to $slowed -format end -digits 1
    }
    set before [lindex [worst_end $ends] 1]
    set_timing_derate -late 1.5 -cell_delay $slowed
    with_output_to_variable ends {
      report_checks -path_delay max -scenes $corner -to $slowed -format end -digits 1
    }
    lassign [worst_end $ends] endpoint after
    lappend rows [list probe $mode $corner $after $endpoint $before]
    set_timing_derate -late 1.05 -cell_delay $slowed
  }
 }
}
set corners $all_corners
if {[llength $arrival_lines]} {
  set arrivals [open $out_dir/arrivals_$skew_clock.tsv w]
  puts $arrivals "corner\tpin\tearly_ps\tlate_ps"
  puts $arrivals [join $arrival_lines "\n"]
  close $arrivals
}

set summary [open $out_dir/summary.tsv w]
puts $summary "check\tmode\tcorner\tslack_ps\tendpoint"
foreach row $rows {
  puts $summary [join [lrange $row 0 4] "\t"]
}
close $summary

# verdicts
# A row of the pending list under flat_timing_CHECK_MODE or flat_timing_CHECK
# makes a miss open. A row under which nothing fails is stale and fails.
set pending {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  while {[gets $handle line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $handle
}

set failures 0
set keys_failing {}
set keys_used {}
foreach row $rows {
  lassign $row check mode corner slack endpoint
  set ok [expr {$slack >= 0}]
  if {$check eq "probe"} {
    continue
  }
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  foreach key [list flat_timing_${check}_$mode flat_timing_$check] {
    if {[dict exists $pending $key]} {
      dict set keys_used $key 1
      if {!$ok} {
        set verdict OPEN
        dict set keys_failing $key 1
        append endpoint " (pending: [dict get $pending $key])"
      }
      break
    }
  }
  puts "$verdict  $check $mode $corner: $slack ps at $endpoint"
  incr failures [expr {$verdict eq "FAIL"}]
}
foreach key [dict keys $keys_used] {
  if {![dict exists $keys_failing $key]} {
    puts "STALE  $key: listed in $pending_file, and nothing under it fails"
    incr failures
  }
}

# A held enable must leave the scan enable rows without a path.
if {[lsearch -exact $modes shift] >= 0} {
  if {![info exists enable_probe] || $enable_probe ne "unseen"} {
    puts "FAIL  probe: scan_en held at 1 still times paths from it"
    incr failures
  } else {
    puts "PASS  probe: scan_en held at 1 leaves the scan enable rows without a path"
  }
}

# The probe must miss, whatever the pending list says.
if {[info exists ::env(FLAT_PROBE)] && $::env(FLAT_PROBE)} {
  set probe [lsearch -inline -index 0 $rows probe]
  lassign $probe check mode corner after endpoint before
  if {$probe eq "" || $after >= 0 || $after >= $before} {
    puts "FAIL  probe: a slowed partition went unseen"
    incr failures
  } else {
    puts "PASS  probe: the slowed partition reads $after ps at $corner, against $before ps"
  }
}
puts "parasitics: $parasitics"
puts "flat_timing: $top [expr {$failures ? "FAIL" : "PASS"}], $failures failed"
exit [expr {$failures ? 1 : 0}]
