# Check of one level's hand-off views: tclsh flow/views/check.tcl LEVEL FOLDER

lassign $argv level view_dir
set corners {fast typical slow}
set modes {func shift}
set failures 0

proc result {ok what detail} {
  if {$ok} {
    puts [format "ok    %s: %s" $what $detail]
  } else {
    puts [format "FAIL  %s: %s" $what $detail]
    incr ::failures
  }
}

proc lines_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text \n]
}

# Edges by pin name, first match wins. The partition is shown unmirrored,
# with its band side south.
set sides(rs_ring) {
  rw_* W
  re_* E
  * S
}
set sides(azov_rs) {
  reg_clk W
  reg_rst_n W
  reg_* N
  rw* W
  re* E
  fab_clk W
  fill_clk W
  fab_rst_n W
  fill_rst_n W
  fill_n_* N
  fill_s_* S
  tile_* S
  strap_* N
  scan_en N
  {scan_*\[2[89]\]} S
  {scan_*\[[34][0-9]\]} S
  {scan_*\[5[0-5]\]} S
  scan_* N
}
set clocks(rs_ring) {fab_clk}
set clocks(azov_rs) {fab_clk fill_clk reg_clk}

# Port groups for the timing table
set groups(rs_ring) {
  ring rw_*
  ring re_*
  lane_change lc_*
  queue ej_*
  status st_*
  config cfg_*
  reset fab_rst_n
  scan scan_*
}
set groups(azov_rs) {
  register reg_req
  register reg_write
  register reg_addr*
  register reg_wdata*
  register reg_ack
  register reg_rdata*
  ring {rw[0-3]_*}
  ring {re[0-3]_*}
  tile tile_*
  fill fill_n_*
  fill fill_s_*
  reset *_rst_n
  strap strap_*
  scan scan_*
}

if {![info exists sides($level)]} {
  puts "check: no level $level"
  exit 2
}

# Files
set names [list $level.gds $level.lef $level.v $level.pins]
foreach corner $corners {
  lappend names ${level}_$corner.lib ${level}_$corner.spef
}
foreach mode $modes {
  lappend names ${level}_$mode.sdc
}
set missing {}
foreach name $names {
  if {![file exists $view_dir/$name] || [file size $view_dir/$name] == 0} {
    lappend missing $name
  }
}
result [expr {[llength $missing] == 0}] files "[expr {[llength $names] - [llength $missing]}] of [llength $names] present[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} {
  puts "views $level: FAIL"
  exit 1
}

# GDS
# A stream starts with its HEADER record, 6 bytes with type 0x0002.
set file [open $view_dir/$level.gds rb]
binary scan [read $file 4] SuS length type
close $file
result [expr {$length == 6 && $type == 2}] gds "[file size $view_dir/$level.gds] bytes, header record [format 0x%04x $type]"

# LEF pins
set lef_pins [dict create]
set die {}
foreach line [lines_of $view_dir/$level.lef] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set lef_macro $macro
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set die [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {[regexp {^\s*USE\s+(\S+)} $line -> use]} {
    if {$use ni {POWER GROUND}} {
      dict set lef_pins $pin $direction
    }
  }
}
result [expr {[info exists lef_macro] && $lef_macro eq $level}] lef "macro [expr {[info exists lef_macro] ? $lef_macro : "none"}], $die um, [dict size $lef_pins] signal pins"

# Pin order
set order_pins [dict create]
set edges [dict create]
set misplaced {}
foreach line [lrange [lines_of $view_dir/$level.pins] 1 end] {
  if {[llength $line] != 4} {
    continue
  }
  lassign $line edge position layer pin
  dict set order_pins $pin $edge
  dict incr edges "$edge $layer"
  foreach {pattern side} $sides($level) {
    if {[string match $pattern $pin]} {
      if {$side ne $edge} {
        lappend misplaced "$pin on $edge"
      }
      break
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" "[dict size $order_pins] pins, [join [lmap {key count} $edges {expr {"$key $count"}}] {, }][expr {[llength $misplaced] ? "; [llength $misplaced] off their edge, [lindex $misplaced 0] the first" : ""}]"

# Netlist ports
set netlist_pins [dict create]
set inside 0
foreach line [lines_of $view_dir/$level.v] {
  if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> module]} {
    set inside [expr {$module eq $level}]
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  }
}

# Pin sets
# The LEF is the reference, and every other view must have exactly its
# signal pins with the same directions.
proc compare_pins {what pins reference {directions 1}} {
  set extra [lmap pin [dict keys $pins] {expr {[dict exists $reference $pin] ? [continue] : $pin}}]
  set absent [lmap pin [dict keys $reference] {expr {[dict exists $pins $pin] ? [continue] : $pin}}]
  set turned {}
  if {$directions} {
    dict for {pin direction} $pins {
      if {[dict exists $reference $pin] && [dict get $reference $pin] ne $direction} {
        lappend turned "$pin $direction"
      }
    }
  }
  set detail "[dict size $pins] pins"
  if {[llength $extra]} {
    append detail ", [llength $extra] not in the LEF ([lindex $extra 0] the first)"
  }
  if {[llength $absent]} {
    append detail ", [llength $absent] of the LEF's missing ([lindex $absent 0] the first)"
  }
  if {[llength $turned]} {
    append detail ", [llength $turned] with another direction ([lindex $turned 0] the first)"
  }
  result [expr {[llength $extra] + [llength $absent] + [llength $turned] == 0}] $what $detail
}
compare_pins "pin order against LEF" $order_pins $lef_pins 0
compare_pins "netlist against LEF" $netlist_pins $lef_pins

# Liberty
# A table's figure is taken at the fastest edge, and for delays at the
# budget's 4 fF load plus the pin's own capacitance, which a timer adds to
# the load since it stands for the level's wire to the pin.
set load 4.0
proc table_figure {template rows {pin_capacitance 0.0}} {
  global templates load
  set rows [lmap row $rows {split $row ,}]
  set variables [expr {[dict exists $templates $template] ? [dict keys [dict get $templates $template]] : {}}]
  set position [lsearch $variables total_output_net_capacitance]
  if {$position < 0} {
    return [lindex $rows 0 0]
  }
  set axis [dict get $templates $template total_output_net_capacitance]
  if {$position == 0 && [llength $variables] == 2} {
    set curve [lmap row $rows {lindex $row 0}]
  } else {
    set curve [lindex $rows 0]
  }
  set total [expr {$load + $pin_capacitance}]
  set column [expr {max(0, min([llength $axis] - 2, [lsearch -real -sorted -bisect $axis $total]))}]
  set x0 [lindex $axis $column]
  set x1 [lindex $axis $column+1]
  set y0 [lindex $curve $column]
  set y1 [lindex $curve $column+1]
  return [expr {$y0 + ($y1 - $y0) * ($total - $x0) / ($x1 - $x0)}]
}

# Pins with their directions, and the figures of each pin's arcs keyed by
# pin, timing type, related pin and side (early arcs carry an sdf_cond).
proc read_liberty_view {path} {
  global templates
  set templates [dict create]
  set pins [dict create]
  set figures [dict create]
  set template ""
  set pin ""
  set table ""
  set values ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$table ne ""} {
      if {$values eq "" && [regexp {values\s*\((.*)$} $line -> rest]} {
        set values " $rest"
      } elseif {$values ne ""} {
        append values $line
      }
      if {$values ne "" && [string first ")" $values] >= 0} {
        set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} $values] {set row}]
        set key [list $pin $timing_type $related [expr {$early ? "early" : "late"}]]
        if {[string match *clock_tree_path $timing_type]} {
          if {$kind eq "cell_rise"} {
            dict set figures $key [lindex [split [lindex $rows 0] ,] 0]
          }
        } else {
          set capacitance_key [list $pin capacitance {} late]
          set figure [table_figure $table $rows \
            [expr {[dict exists $figures $capacitance_key] ? [dict get $figures $capacitance_key] : 0.0}]]
          if {[dict exists $figures $key]} {
            set figure [expr {max($figure, [dict get $figures $key])}]
          }
          dict set figures $key $figure
        }
        set table ""
        set values ""
      }
    } elseif {[regexp {^\s*lu_table_template\s*\((\S+)\)} $line -> template]} {
      set variables {}
    } elseif {$template ne "" && [regexp {^\s*variable_\d\s*:\s*(\w+)} $line -> variable]} {
      lappend variables $variable
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> number index]} {
      dict set templates $template [lindex $variables $number-1] [split $index ,]
    } elseif {[regexp {^\s*(pin|pg_pin)\s*\("([^"]+)"\)} $line -> kind pin]} {
      set template ""
      if {$kind eq "pg_pin"} {
        set pin ""
      }
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
      dict set figures [list $pin capacitance {} late] $capacitance
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set timing_type combinational
      set early 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\((\S+)\)} $line -> kind table]} {
    }
  }
  close $file
  return [list $pins $figures]
}

array set liberty {}
foreach corner $corners {
  lassign [read_liberty_view $view_dir/${level}_$corner.lib] pins figures
  set liberty($corner) $figures
  compare_pins "$corner Liberty against LEF" $pins $lef_pins
}

# Corners
# Every view comes from a session of its own corner. Written together with
# the slow corner, the fast view takes the slow clock-to-output.
proc mean_output_delay {figures} {
  set sum 0.0
  set count 0
  dict for {key figure} $figures {
    lassign $key pin type related side
    if {$type eq "rising_edge" && $side eq "late"} {
      set sum [expr {$sum + $figure}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
set means [lmap corner $corners {mean_output_delay $liberty($corner)}]
lassign $means fast typical slow
result [expr {$fast > 0 && $fast < $typical && $typical < $slow}] "corner order" [format "mean clock-to-output %.1f ps fast, %.1f typical, %.1f slow" $fast $typical $slow]

# Scan enable
# The level above times scan_en through these views in its shift mode, so
# every corner needs its setup and hold arcs.
foreach corner $corners {
  set kinds {}
  dict for {key figure} $liberty($corner) {
    lassign $key pin type related side
    if {$pin eq "scan_en" && [regexp {^(setup|hold)_} $type -> kind]} {
      lappend kinds $kind
    }
  }
  set kinds [lsort -unique $kinds]
  result [expr {$kinds eq {hold setup}}] "$corner scan_en" "arcs: [expr {[llength $kinds] ? [join $kinds {, }] : {none}}]"
}

# SPEF
foreach corner $corners {
  set design ""
  set nets 0
  set file [open $view_dir/${level}_$corner.spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design]} {
    } elseif {[string match "\*D_NET *" $line]} {
      incr nets
    }
  }
  close $file
  result [expr {$design eq $level && $nets > 0}] "$corner SPEF" "design $design, $nets nets"
}

# SDC
# Each mode's file stands alone, with its clocks, and without the helper that
# the project's constraints source. The functional mode holds scan_en at 0,
# and the shift mode leaves it free with a delay from the tester's edge.
foreach mode $modes {
  set text [join [lines_of $view_dir/${level}_$mode.sdc] \n]
  set absent [lmap clock $clocks($level) {expr {[regexp "create_clock -name $clock " $text] ? [continue] : $clock}}]
  set sourced [regexp -line {^\s*source\s} $text]
  set delays [regexp -all -line {^set_(input|output)_delay} $text]
  set scan_case [regexp -line -inline {^set_case_analysis (\S+) \[get_ports \{scan_en\}\]} $text]
  set scan_delays [regexp -all -line {^set_input_delay .*\[get_ports \{scan_en\}\]} $text]
  set detail "[llength $clocks($level)] clocks, $delays port delays"
  if {[llength $absent]} {
    append detail ", no clock [join $absent {, }]"
  }
  if {$sourced} {
    append detail ", sources another file"
  }
  if {$mode eq "shift"} {
    set scan_ok [expr {[llength $scan_case] == 0 && $scan_delays > 0}]
    if {[llength $scan_case]} {
      append detail ", scan_en held at [lindex $scan_case 1]"
    }
    if {$scan_delays == 0} {
      append detail ", no input delay on scan_en"
    }
  } else {
    set scan_ok [expr {[lindex $scan_case 1] eq "0"}]
    if {!$scan_ok} {
      append detail ", scan_en not held at 0"
    }
  }
  result [expr {[llength $absent] == 0 && !$sourced && $delays > 0 && $scan_ok}] "$mode SDC" $detail
}

# Port groups
# Inputs show their worst setup and hold, outputs their latest and earliest
# clock-to-output, in ps at each corner.
# Each pin counts in the first group that matches it.
set group_of [dict create]
dict for {pin direction} $lef_pins {
  foreach {group pattern} $groups($level) {
    if {[string match $pattern $pin]} {
      dict set group_of $pin $pattern
      break
    }
  }
}
puts ""
puts [format "%-12s %-14s %6s  %-8s %8s %8s %8s %8s" group ports count corner setup hold late early]
foreach {group pattern} $groups($level) {
  set count [llength [lsearch -all -exact [dict values $group_of] $pattern]]
  foreach corner $corners {
    set setup {}
    set hold {}
    set late {}
    set early {}
    dict for {key figure} $liberty($corner) {
      lassign $key pin type related side
      if {![dict exists $group_of $pin] || [dict get $group_of $pin] ne $pattern} {
        continue
      }
      switch -glob -- $type {
        setup_* {lappend setup $figure}
        hold_* {lappend hold $figure}
        rising_edge {
          if {$side eq "late"} {
            lappend late $figure
          } else {
            lappend early $figure
          }
        }
      }
    }
    set shown [lmap values [list $setup $hold $late $early] worst {max max max min} {
      expr {[llength $values] ? [format %.1f [tcl::mathfunc::$worst {*}$values]] : "-"}
    }]
    puts [format "%-12s %-14s %6d  %-8s %8s %8s %8s %8s" $group $pattern $count $corner {*}$shown]
  }
}
foreach clock $clocks($level) {
  set periods [lmap corner $corners {
    set key [list $clock minimum_period $clock late]
    expr {[dict exists $liberty($corner) $key] ? [format %.1f [dict get $liberty($corner) $key]] : "-"}
  }]
  set trees [lmap corner $corners {
    set shortest [list $clock min_clock_tree_path {} late]
    set longest [list $clock max_clock_tree_path {} late]
    if {[dict exists $liberty($corner) $shortest] && [dict exists $liberty($corner) $longest]} {
      format "%.1f to %.1f" [dict get $liberty($corner) $shortest] [dict get $liberty($corner) $longest]
    } else {
      string cat "-"
    }
  }]
  set capacitance [dict get $liberty(slow) [list $clock capacitance {} late]]
  puts "clock $clock: pin $capacitance fF at the slow corner, least period [join $periods {, }] ps, tree [join $trees {, }] ps (fast, typical, slow)"
}

puts ""
puts "views $level: [expr {$failures ? "FAIL, $failures checks" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
