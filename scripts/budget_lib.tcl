# Liberty view of a partition's port budgets:
#   tclsh budget_lib.tcl SDC NETLIST CELL [PATTERN RESERVE]... > CELL_budget.lib
#
# The partition SDC is run with its timing commands recorded instead of
# applied. Each input then needs its budget as a setup time and each output
# its budget as clock-to-output, so the top can be synthesized against the
# partition's share before the partition has a layout. A reserve in ps is
# added to the setup of the inputs that match its pattern, for time that
# neither level may spend.

lassign $argv sdc_file netlist_file cell_name
set reserves [lrange $argv 3 end]
if {$cell_name eq "" || [llength $reserves] % 2} {
    puts stderr "usage: tclsh budget_lib.tcl SDC NETLIST CELL \[PATTERN RESERVE\]..."
    exit 2
}

# Ports of the partition
set ports {}
set widths {}
set channel [open $netlist_file]
set text [read $channel]
close $channel
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    dict set ports $name $direction
    if {$range eq ""} {
        dict set widths $name 1
    } else {
        scan $range {[%d:%d]} high low
        dict set widths $name [expr {$high - $low + 1}]
    }
}
if {![dict size $ports]} {
    puts stderr "budget_lib: no ports of $cell_name in $netlist_file"
    exit 1
}

# Recorded constraints
set clocks {}
set setup_uncertainty 0
set delays {}

proc create_clock {args} {
    global clocks
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    dict set clocks $name $period
}
proc set_clock_uncertainty {args} {
    global setup_uncertainty
    if {"-setup" in $args} {
        set setup_uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]]
    }
}
proc get_ports {args} {
    set patterns [lindex $args end]
    if {[lsearch $args -filter] >= 0} {
        set filter [lindex $args [expr {[lsearch $args -filter] + 1}]]
        regexp {direction == (\w+)} $filter -> direction
        return [lmap pattern $patterns { list $pattern $direction }]
    }
    return [lmap pattern $patterns { list $pattern any }]
}
proc all_inputs {args} { return [list [list * input]] }
proc all_outputs {args} { return [list [list * output]] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc record_delay {kind arguments} {
    global delays
    if {"-max" ni $arguments} {
        return
    }
    set value [lindex $arguments [expr {[lsearch $arguments -max] + 1}]]
    set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
    foreach target [lindex $arguments end] {
        lappend delays [list $kind {*}$target $clock $value]
    }
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
foreach command {set_case_analysis set_timing_derate set_driving_cell set_load all_clocks get_clocks get_lib_cells
                 set_max_delay set_false_path set_multicycle_path set_max_transition set_max_fanout} {
    proc $command {args} {}
}
rename source tcl_source
proc source {file} {
    if {[file tail $file] eq "sdc.tcl"} {
        return
    }
    uplevel #0 [list tcl_source $file]
}

source $sdc_file

# Budgets by port
set period [lindex [dict values $clocks] 0]
set budgets {}
dict for {name direction} $ports {
    if {[dict exists $clocks $name]} {
        continue
    }
    set found ""
    foreach delay $delays {
        lassign $delay kind pattern wanted clock value
        if {$kind ne $direction || ($wanted ne "any" && $wanted ne $direction)} {
            continue
        }
        if {[string match $pattern $name]} {
            set found [list $clock [expr {$period - $setup_uncertainty - $value}]]
        }
    }
    if {$found eq ""} {
        puts stderr "budget_lib: $direction $name has no budget in $sdc_file"
        exit 1
    }
    foreach {pattern reserve} $reserves {
        if {$direction eq "input" && [string match $pattern $name]} {
            lset found 1 [expr {[lindex $found 1] + $reserve}]
        }
    }
    dict set budgets $name $found
}

# Liberty
puts "library (${cell_name}_budget) {"
puts "  delay_model : table_lookup;"
puts "  time_unit : \"1ps\";"
puts "  voltage_unit : \"1V\";"
puts "  current_unit : \"1mA\";"
puts "  leakage_power_unit : \"1nW\";"
puts "  pulling_resistance_unit : \"1kohm\";"
puts "  capacitive_load_unit (1, ff);"
foreach width [lsort -unique -integer [dict values $widths]] {
    if {$width == 1} {
        continue
    }
    puts "  type (bus_$width) {"
    puts "    base_type : array;"
    puts "    data_type : bit;"
    puts "    bit_width : $width;"
    puts "    bit_from : [expr {$width - 1}];"
    puts "    bit_to : 0;"
    puts "    downto : true;"
    puts "  }"
}
set open "\{"
set close "\}"
puts "  cell ($cell_name) $open"
puts "    area : 0;"
dict for {name direction} $ports {
    set width [dict get $widths $name]
    if {$width == 1} {
        puts "    pin ($name) $open"
    } else {
        puts "    bus ($name) $open"
        puts "      bus_type : bus_$width;"
    }
    puts "      direction : $direction;"
    if {$direction eq "input"} {
        puts "      capacitance : 1;"
    }
    if {[dict exists $clocks $name]} {
        puts "      clock : true;"
    } else {
        lassign [dict get $budgets $name] clock budget
        puts "      timing () $open"
        puts "        related_pin : \"$clock\";"
        if {$direction eq "input"} {
            puts "        timing_type : setup_rising;"
            puts "        rise_constraint (scalar) $open values (\"$budget\"); $close"
            puts "        fall_constraint (scalar) $open values (\"$budget\"); $close"
        } else {
            puts "        timing_type : rising_edge;"
            puts "        cell_rise (scalar) $open values (\"$budget\"); $close"
            puts "        cell_fall (scalar) $open values (\"$budget\"); $close"
            puts "        rise_transition (scalar) $open values (\"20\"); $close"
            puts "        fall_transition (scalar) $open values (\"20\"); $close"
        }
        puts "      $close"
    }
    puts "    $close"
}
puts "  $close"
puts "$close"
