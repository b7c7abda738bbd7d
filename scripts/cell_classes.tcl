# Placed cells of a routed level by the step that made them

set database $::env(CELLS_DB)
set netlist $::env(CELLS_NETLIST)
set report_file $::env(CELLS_REPORT)
set probe [expr {[info exists ::env(CELLS_PROBE)] && $::env(CELLS_PROBE)}]

read_db $database
set block [ord::get_db_block]

# Instances of the synthesized netlist, by name without escapes
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name] && $cell ne "module"} {
    dict set synthesized $name 1
  }
}
close $file

# Names that each step of the layout gives its cells. Repair names its
# buffers after the repair (hold, rebuffer, load_slew and so on), the tree
# builder its buffers clkbuf_*, and the flow's own scripts their trunk,
# balance, port and scan buffers.
set name_classes {
  {^hold[0-9]+$} "hold buffers"
  {^clk(buf|inv|load)_} "clock tree"
  {^(fab|fill|reg)_clk_} "clock tree"
  {^(input|output)[0-9]+$} "port buffers"
  {^port_buffer_} "port buffers"
  {^scan_(in|out)_buffer_} "port buffers"
  {^(rebuffer|load_slew|max_length|wire|split|fanout|buffer)[0-9]+$} repeaters
  {^scan_enable_tree_} repeaters
  {^(remap|clone)[0-9]+$} "logic rebuilt by repair"
}

proc class_of {inst} {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    return fillers
  }
  if {[string match DECAP* [$master getName]]} {
    return decaps
  }
  if {[string match TAPCELL* [$master getName]]} {
    return [expr {[string match PHY_* $name] ? "end caps" : "taps"}]
  }
  if {[dict exists $::synthesized $name]} {
    return "synthesized function"
  }
  foreach {pattern class} $::name_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  # Repair gives every load of a constant its own tie cell, named after the load.
  if {[regexp {^TIE(HI|LO)} [$master getName]]} {
    return "tie cells"
  }
  return unknown
}

# The probe adds a cell that no step names so, which must fail.
if {$probe} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] probe_cell]
}

set counts {}
set areas {}
set unknown {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  dict incr counts $class
  set master [$inst getMaster]
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] * 1e-6}]
  if {$class eq "unknown"} {
    lappend unknown [$inst getName]
  }
}

# Report
# Placed cells are every standard cell but fillers and decaps; the macros
# stand apart.
set order {"synthesized function" "logic rebuilt by repair" "tie cells" "port buffers" repeaters "hold buffers"
  "clock tree" taps "end caps" unknown}
set report [open $report_file w]
puts $report [format "%-26s %9s %12s" class cells "area (um2)"]
set placed 0
set placed_area 0.0
foreach class $order {
  if {![dict exists $counts $class]} {
    continue
  }
  puts $report [format "%-26s %9d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
  incr placed [dict get $counts $class]
  set placed_area [expr {$placed_area + [dict get $areas $class]}]
}
puts $report [format "%-26s %9d %12.1f" "placed cells" $placed $placed_area]
foreach class {fillers decaps macros} {
  if {[dict exists $counts $class]} {
    puts $report [format "%-26s %9d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
  }
}
set total [llength [$block getInsts]]
set listed [tcl::mathop::+ {*}[dict values $counts]]
if {$listed != $total} {
  puts $report "FAIL  $listed cells listed of $total"
}
foreach name [lrange $unknown 0 9] {
  puts $report "FAIL  no class for $name"
}
set verdict [expr {[llength $unknown] || $listed != $total ? "FAIL" : "PASS"}]
puts $report "cell_classes: $verdict, $total instances, [llength $unknown] without a class"
close $report
puts "cell_classes: $verdict, $total instances, [llength $unknown] without a class"
if {$verdict ne "PASS"} {
  exit 1
}
