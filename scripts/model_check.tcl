# Timing model of one level and corner against flat timing of its routed netlist

set level $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set model $::env(MODEL_LIB)
set platform_dir $::env(PLATFORM_DIR)
set tolerance $::env(MODEL_TOLERANCE)
set report_file $::env(MODEL_REPORT)
set_thread_count $::env(THREADS)

# Port groups, first match wins, as the views' own check groups them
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
  register reg_*
  ring {rw[0-3]_*}
  ring {re[0-3]_*}
  tile tile_*
  fill fill_n_*
  fill fill_s_*
  reset *_rst_n
  strap strap_*
  scan scan_*
}
# The stop's resets and straps are timed only by a bound from the pin with
# no clock latency (set_max_delay -ignore_clock_latency), which a model arc
# against the clock pin cannot state. The chip takes the resets as
# asynchronous and the straps as static, so their setup arcs are listed here
# as bounded and not compared. Their hold arcs are compared like any other.
set bounded(rs_ring) {}
set bounded(azov_rs) {*_rst_n strap_*}

if {![info exists groups($level)]} {
  error "model_check: no port groups for level $level"
}

# Model
# Each arc's figure is read at an ideal edge and input slew, and a delay at
# the 4 fF load that the constraints put on every output. A timer adds an
# output pin's own capacitance, which stands for the level's wire to the pin,
# to the load it looks the tables up at, and so does this reading.
set load 4.0
proc interpolate {axis curve value} {
  set column [expr {max(0, min([llength $axis] - 2, [lsearch -real -sorted -bisect $axis $value]))}]
  lassign [lrange $axis $column $column+1] x0 x1
  lassign [lrange $curve $column $column+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($value - $x0) / ($x1 - $x0)}]
}

proc read_model {path} {
  global load
  set templates [dict create]
  set figures [dict create]
  set template ""
  set pin ""
  set table ""
  set values ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$table ne ""} {
      append values $line
      if {[string first ";" $line] < 0} {
        continue
      }
      set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} $values] {split $row ,}]
      set variables [dict get $templates $table]
      if {[dict exists $variables total_output_net_capacitance]} {
        set axis [dict get $variables total_output_net_capacitance]
        set curve [expr {[lindex [dict keys $variables] 0] eq "total_output_net_capacitance"
          ? [lmap row $rows {lindex $row 0}] : [lindex $rows 0]}]
        set figure [interpolate $axis $curve [expr {$load + $capacitance}]]
      } else {
        set figure [lindex $rows 0 0]
      }
      set key [list $pin $type $related [expr {$early ? "early" : "late"}]]
      if {[dict exists $figures $key]} {
        set worst [expr {$early ? "min" : "max"}]
        set figure [tcl::mathfunc::$worst $figure [dict get $figures $key]]
      }
      dict set figures $key $figure
      set table ""
    } elseif {[regexp {^\s*lu_table_template\s*\((\S+)\)} $line -> template]} {
      dict set templates $template {}
    } elseif {$template ne "" && [regexp {^\s*variable_\d\s*:\s*(\w+)} $line -> variable]} {
      dict set templates $template $variable {}
      lappend order($template) $variable
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> number index]} {
      dict set templates $template [lindex $order($template) $number-1] [split $index ,]
    } elseif {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
      set template ""
      set capacitance 0.0
    } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type combinational
      set early 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {$pin ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\((\S+)\)} $line -> kind table]} {
      if {![regexp {^(setup|hold)_rising$|^rising_edge$} $type]} {
        set table ""
      } elseif {![dict exists $templates $table]} {
        error "model_check: table $table of pin $pin has no template"
      } else {
        set values ""
      }
    }
  }
  close $file
  return $figures
}

set figures [read_model $model]
if {![dict size $figures]} {
  error "model_check: no setup, hold or clock-to-output arc in $model"
}

# Flat routed netlist
set corner_tags {slow SS fast FF typical TT}
set tag [dict get $corner_tags $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MODEL_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $::env(MODEL_MACROS) {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach netlist $::env(MODEL_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $level

# Parasitics: the level's own, then each partition copy's under its instance
read_spef $::env(MODEL_SPEF)
foreach block $::env(MODEL_BLOCKS) {
  read_spef -path $block $::env(MODEL_BLOCK_SPEF)
}

# Constraints
# The model's own SDC, read the way the views read it, with the rule of the
# models: no clock uncertainty. Each port group is then timed from or to an
# ideal edge at its clock pin, with no other port delay set.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_clock_uncertainty 0 [all_clocks]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
unset_input_delay $data_inputs
unset_output_delay [all_outputs]

proc worst_slack {direction ports clock delay} {
  set options [expr {$direction eq "input" ? [list -from $ports -to $clock] : [list -from $clock -to $ports]}]
  set slack {}
  set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
  }
  return $slack
}

# Comparison
# Figures in ps: setup and hold of inputs, latest and earliest clock-to-output
# of outputs, the worst of each group for each clock it relates to. A model
# figure that differs from the flat one by more than the tolerance fails, and
# so does a figure that only one side has.
set port_group [dict create]
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  foreach {group pattern} $groups($level) {
    if {[string match $pattern $name]} {
      dict lappend port_group [list $group $pattern [get_property $port direction]] $port
      break
    }
  }
}

set rows {}
set failures 0
set compared 0
set skipped 0
dict for {key ports} $port_group {
  lassign $key group pattern direction
  set names [lmap port $ports {get_full_name $port}]
  # Ports are timed against the clocks that the model relates them to, or
  # against every clock where it has no arc for them.
  set clocks {}
  dict for {arc figure} $figures {
    if {[lindex $arc 0] in $names} {
      lappend clocks [lindex $arc 2]
    }
  }
  set clocks [lsort -unique $clocks]
  if {![llength $clocks]} {
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  }
  foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
      set checks {setup max hold min}
    } else {
      set_output_delay 0 -clock $clock $ports
      set checks {late max early min}
    }
    foreach {check delay} $checks {
      set slack [worst_slack $direction $ports $clock $delay]
      set flat ""
      if {$slack ne "" && ![string match *INF* $slack]} {
        set flat [switch -- $check {
          setup {expr {$period - $slack}}
          hold {expr {-$slack}}
          late {expr {$period - $slack}}
          early {expr {$slack}}
        }]
      }
      set model_figures {}
      dict for {arc figure} $figures {
        lassign $arc pin type related side
        if {$related ne $clock_name || $pin ni $names} {
          continue
        }
        if {($check eq "setup" && [string match setup_* $type]) || ($check eq "hold" && [string match hold_* $type])
            || ($check eq "late" && $type eq "rising_edge" && $side eq "late")
            || ($check eq "early" && $type eq "rising_edge" && $side eq "early")} {
          lappend model_figures $figure
        }
      }
      set modelled ""
      if {[llength $model_figures]} {
        set modelled [tcl::mathfunc::[expr {$check eq "early" ? "min" : "max"}] {*}$model_figures]
      }
      if {$flat eq "" && $modelled eq ""} {
        continue
      }
      if {$check eq "setup" && $pattern in $bounded($level)} {
        incr skipped
        set verdict bound
        set difference "-"
      } elseif {$flat eq "" || $modelled eq ""} {
        incr compared
        set verdict FAIL
        set difference "-"
      } else {
        incr compared
        set difference [expr {$modelled - $flat}]
        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
        set difference [format %.1f $difference]
      }
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend rows [format "%-4s  %-11s %-14s %5d  %-8s %-5s %9s %9s %7s" $verdict $group $pattern [llength $ports] \
        $clock_name $check [expr {$modelled eq "" ? "-" : [format %.1f $modelled]}] \
        [expr {$flat eq "" ? "-" : [format %.1f $flat]}] $difference]
    }
    if {$direction eq "input"} {
      unset_input_delay $ports
    } else {
      unset_output_delay $ports
    }
  }
}

set report [open $report_file w]
puts $report "# $level, $corner corner: $model against the flat routed netlist, tolerance $tolerance ps"
puts $report [format "%-4s  %-11s %-14s %5s  %-8s %-5s %9s %9s %7s" "" group ports count clock check model flat diff]
puts $report [join $rows \n]
if {$compared == 0} {
  incr failures
  puts $report "no figure compared"
}
puts $report [format "model_check %s %s: %s, %d bounded setup figures not compared" $level $corner \
  [expr {$failures ? "FAIL, $failures of $compared figures" : "PASS, $compared figures"}] $skipped]
close $report
