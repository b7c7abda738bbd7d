# Earliest arrivals of the routed top at the partition's input pins, fast corner

# inputs
set platform_dir $::env(PLATFORM_DIR)
set top_netlist $::env(INPUT_HOLD_TOP_NETLIST)
set top_spef $::env(INPUT_HOLD_TOP_SPEF)
set top_timing_dir $::env(INPUT_HOLD_TOP_TIMING)
set blocks $::env(INPUT_HOLD_BLOCKS)
set report_file $::env(INPUT_HOLD_REPORT)
set out_dir [file dirname $report_file]
set view [expr {[info exists ::env(INPUT_HOLD_VIEW)] ? $::env(INPUT_HOLD_VIEW) : ""}]
set mode [expr {[info exists ::env(INPUT_HOLD_MODE)] ? $::env(INPUT_HOLD_MODE) : "func"}]
file mkdir $out_dir

# Input groups of the partition. The straps behind cfg_* never change and
# cfg_lane is tied, so no clock launches that group. The ring and scan
# inputs keep the specification's 0 ps and are only checked against the view.
set groups {
  flit {lc_data_in* lc_req_in*} clocked
  select {lc_*_take* lc_*_grant} clocked
  pop {ej_data_pop ej_req_pop} clocked
  reset {fab_rst_n} clocked
  configuration {cfg_*} static
  ring {rw_in_* re_in_*} specified
  scan {scan_in* scan_en} specified
}

# Allowances (ps)
# The skew allowance is the plan's whole window between partitions rather
# than what rel4 leaves of it, because a rebuilt top may put any copy
# anywhere inside it. The top's own buffers (repeaters and hold buffers) come
# off the earliest path, because a top rebuilt with fewer of them may lose
# every one. The derates stand for OCV on the rest of the data path and on
# the clock paths below the band centre, where launch and capture part.
set skew_allowance 40.0
set derate 0.05
set top_buffer_pattern {^(rebuffer|load_slew|max_length|wire|split|fanout|buffer|hold)[0-9]+$}
set branch_pin fab_clk_root/Y

# kit views, fast corner only
define_corners fast
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner fast [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
  read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -corner fast $platform_dir/lib/NLDM/$macro.lib
}

# design
# Flat, each copy with its own parasitics, or the top alone with the
# partition's timing view.
foreach file [concat $top_netlist $top_spef [expr {$view ne "" ? $view : [list $::env(INPUT_HOLD_BLOCK_NETLIST) $::env(INPUT_HOLD_BLOCK_SPEF)]}]] {
  if {![file readable $file]} {
    error "input_hold_delays: no file $file"
  }
}
if {$view ne ""} {
  set view_lef [file dirname $view]/rs_ring.lef
  if {![file readable $view_lef]} {
    error "input_hold_delays: no partition LEF $view_lef beside the view"
  }
  read_lef $view_lef
  read_liberty -corner fast $view
  read_verilog $top_netlist
  link_design azov_rs
  read_spef -corner fast $top_spef
} else {
  read_verilog $::env(INPUT_HOLD_BLOCK_NETLIST)
  read_verilog $top_netlist
  link_design -hier azov_rs
  read_spef -corner fast $top_spef
  foreach block $blocks {
    read_spef -corner fast -path $block $::env(INPUT_HOLD_BLOCK_SPEF)
  }
}

# Top constraints
# The port delays count from the registers that the top's sign-off run took
# as each clock's mean, read from its effective SDC, since the flat stop's
# own mean lies later by the partitions' trees.
set references {}
set file $top_timing_dir/$mode/SS/effective.sdc
if {![file readable $file]} {
  error "input_hold_delays: no effective SDC $file"
}
set handle [open $file]
while {[gets $handle line] >= 0} {
  if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $handle
if {![dict size $references]} {
  error "input_hold_delays: $file has no port delay with a reference pin"
}

proc signed_off_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "input_hold_delays: the top's sign-off run referenced nothing to $clock"
  }
  return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
}

set copy $out_dir/sdc
file delete -force $copy
file mkdir $copy
foreach file [glob constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\[at_mean_arrival } $text {[signed_off_reference } text
  set handle [open $copy/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
}
set ::clock_tree_built 1
read_sdc $copy/azov_rs_$mode.sdc
set_propagated_clock [all_clocks]

# Earliest rising or falling arrival of fab_clk data at a pin, or the empty
# string for a pin that no clock reaches. A line without a clock holds the
# arrivals of unclocked sources, such as the straps.
proc earliest_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene fast -digits 2 $pin
  }
  set times {}
  foreach line [split $text "\n"] {
    if {![regexp {\d} $line]} {
      continue
    }
    if {[regexp {^\s*\((\S+) [\^v]\) r (\S+):\S+ f (\S+):\S+\s*$} $line -> clock rise fall]} {
      if {$clock eq "fab_clk"} {
        lappend times {*}[lsearch -all -inline -regexp [list $rise $fall] {^-?[\d.]+$}]
      }
    } elseif {![regexp {^\s*r \S+:\S+ f \S+:\S+\s*$} $line]} {
      error "input_hold_delays: an arrival at [get_full_name $pin] that this script can't read:\n$text"
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

proc group_pins {block patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $block/$pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "input_hold_delays: no input pin $block/$patterns"
  }
  return $pins
}

set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Top against the partition's view
# Hold at every partition input pin as the top's own sign-off times it, with
# the derates of the constraints. A pin below zero would need hold buffers
# of the top.
if {$view ne ""} {
  say "top with the view [file tail $view], fast corner, hold slack at the partition's inputs (ps)"
  say [format "%-14s %6s %9s %6s  %s" group pins "worst" "below 0" "worst pin: arrival, required"]
  foreach {name patterns kind} $groups {
    set pins {}
    foreach block $blocks {
      lappend pins {*}[group_pins $block $patterns]
    }
    with_output_to_variable ends {
      report_checks -path_delay min -scenes fast -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -format end -digits 1
    }
    set slacks {}
    set worst {}
    foreach line [split $ends "\n"] {
      if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> endpoint required arrival slack]} {
        lappend slacks $slack
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list $endpoint $slack $arrival $required]
        }
      }
    }
    if {$kind eq "static"} {
      if {[llength $slacks]} {
        error "input_hold_delays: a clock reaches the $name pins, taken as static"
      }
      say [format "%-14s %6d %9s %6s  %s" $name [llength $pins] - - "no clock reaches them"]
      continue
    }
    if {![llength $slacks]} {
      error "input_hold_delays: no hold check at the $name pins:\n$ends"
    }
    set below [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    lassign $worst endpoint slack arrival required
    say [format "%-14s %6d %9.1f %6d  %s: %.1f, %.1f" $name [llength $slacks] $slack $below $endpoint $arrival $required]
  }
  close $report
  exit 0
}

# Flat stop: arrivals against each copy's own registers
# Every timing figure below is nominal: the derates are taken off and given
# back as allowances.
unset_timing_derate
set branch [earliest_arrival [get_pins $branch_pin]]
if {$branch eq ""} {
  error "input_hold_delays: no clock arrival at $branch_pin"
}
say [format "band centre, where the partitions' clocks branch off (%s): %.1f ps" $branch_pin $branch]

# Mean rising clock arrival at a copy's registers, register files and clock
# gates left out, as the partition's constraints take it, and the arrival at
# the copy's clock pin
set means {}
set clock_pins {}
foreach block $blocks {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $block/* $name]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
      continue
    }
    with_output_to_variable text {
      report_arrival -scene fast -digits 2 $pin
    }
    if {![regexp {\(fab_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      error "input_hold_delays: no rising fab_clk arrival at $name:\n$text"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  if {[llength $times] < 1000} {
    error "input_hold_delays: only [llength $times] registers in $block"
  }
  set clock_pin [earliest_arrival [get_pins $block/fab_clk]]
  if {$clock_pin eq ""} {
    error "input_hold_delays: no clock arrival at $block/fab_clk"
  }
  dict set means $block [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set clock_pins $block $clock_pin
  say [format "%s: clock pin %.1f ps, %d registers with a mean of %.1f ps" $block $clock_pin [llength $times] [dict get $means $block]]
}

# Earliest path through a pin: launch clock arrival, startpoint, and the
# cell delays of the top's own buffers ahead of the pin. Their wires are
# kept, since a wire that loses its repeaters is no faster than its parts.
proc path_through {pin block} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -through $pin -fields {input_pin} -digits 2 -format full
  }
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    error "input_hold_delays: no path through [get_full_name $pin]:\n$text"
  }
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $text -> delay launch]} {
    error "input_hold_delays: no launch clock in the path through [get_full_name $pin]:\n$text"
  }
  set buffers 0.0
  foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] "\n"] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/([^/\s]+)\s+\(} $line -> delay time inst port]} {
      continue
    }
    if {[string match $block/* $inst]} {
      break
    }
    if {$port eq "Y" && [regexp $::top_buffer_pattern $inst]} {
      set buffers [expr {$buffers + $delay}]
    }
  }
  return [list $start $launch $buffers]
}

# Minimum delay at each pin, against the copy's mean (all in ps):
#   earliest arrival against the mean, plus rel4's skew (mean less launch)
#   less the top's buffers
#   less 5% of what is left of the data path
#   less 5% of the clock paths below the band centre, launch and the copy's
#   clock pin, plus the 5% by which the partition's own analysis already
#   takes its reference register early
#   less the skew window
set pins_file [open $out_dir/input_hold_pins.tsv w]
puts $pins_file [join {group pin startpoint earliest_ps skew_ps top_buffers_ps data_ocv_ps clock_ocv_ps min_delay_ps} "\t"]
say [format "%-8s %5s %9s %6s %8s %6s %6s %6s %10s  %s" group pins earliest skew "top" data clock window "min delay" "at"]
say [format "%-8s %5s %9s %6s %8s %6s %6s %6s %10s" "" "" "vs mean" "rel4" buffers OCV OCV "" ""]
foreach {name patterns kind} $groups {
  if {$kind eq "specified"} {
    continue
  }
  set rows {}
  set unclocked 0
  set count 0
  foreach block $blocks {
    set mean [dict get $means $block]
    set clock_pin [dict get $clock_pins $block]
    foreach pin [group_pins $block $patterns] {
      incr count
      set arrival [earliest_arrival $pin]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      lassign [path_through $pin $block] start launch buffers
      set earliest [expr {$arrival - $mean}]
      set skew [expr {$mean - $launch}]
      set data [expr {$arrival - $launch - $buffers}]
      set data_ocv [expr {$derate * $data}]
      set clock_ocv [expr {$derate * (($launch - $branch) + ($clock_pin - $branch) - ($mean - $clock_pin))}]
      set delay [expr {$data - $data_ocv - $clock_ocv - $skew_allowance}]
      set row [list $delay $earliest $skew $buffers $data_ocv $clock_ocv [get_full_name $pin] $start]
      lappend rows $row
      puts $pins_file [join [list $name [get_full_name $pin] $start {*}[lmap value [list $earliest $skew $buffers $data_ocv $clock_ocv $delay] {format %.1f $value}]] "\t"]
    }
  }
  if {$kind eq "static"} {
    if {[llength $rows]} {
      close $pins_file
      error "input_hold_delays: a clock reaches [llength $rows] $name pins, taken as static"
    }
    say [format "%-8s %5d  no clock reaches them" $name $count]
    continue
  }
  if {![llength $rows]} {
    close $pins_file
    error "input_hold_delays: no clocked arrival at the $name pins"
  }
  lassign [lindex [lsort -real -index 0 $rows] 0] delay earliest skew buffers data_ocv clock_ocv pin start
  say [format "%-8s %5d %9.1f %6.1f %8.1f %6.1f %6.1f %6.0f %10.1f  %s from %s" $name [llength $rows] $earliest $skew $buffers $data_ocv $clock_ocv $skew_allowance $delay $pin $start]
  set lowest [lindex [lsort -real -index 1 $rows] 0]
  if {[lindex $lowest 1] < $earliest} {
    say [format "%-8s earliest of the group: %.1f ps against the mean at %s" "" [lindex $lowest 1] [lindex $lowest 6]]
  }
  if {$unclocked} {
    say [format "%-8s %d pins that no clock reaches" "" $unclocked]
  }
}
close $pins_file
close $report
