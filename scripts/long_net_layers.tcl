# Layers of the long nets of a globally routed level, and the wire values they weight to

set database $::env(LAYERS_DB)
set rc_file $::env(LAYERS_RC)
# M1 guides are pin access, not routes
set skipped_layers [expr {[info exists ::env(LAYERS_SKIP)] ? $::env(LAYERS_SKIP) : "M1"}]
set min_length [expr {[info exists ::env(LAYERS_MIN_UM)] ? $::env(LAYERS_MIN_UM) : 60.0}]

read_db $database
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Resistance and capacitance of each layer, from the kit's wire values
set layer_rc {}
set file [open $rc_file]
while {[gets $file line] >= 0} {
  if {[regexp {set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  }
}
close $file
if {[dict size $layer_rc] == 0} {
  error "long_net_layers: no layer values in $rc_file"
}

proc add_length {name layer length} {
  upvar $name lengths
  set old [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
  dict set lengths $layer [expr {$old + $length}]
}

# Guide length by layer, over the signal nets whose guides reach min_length
set lengths {}
set long_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set net_lengths {}
  set total 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    add_length net_lengths [[$guide getLayer] getName] $length
    set total [expr {$total + $length}]
  }
  if {$total > 0} {
    incr routed_nets
  }
  if {$total < $min_length} {
    continue
  }
  incr long_nets
  dict for {layer length} $net_lengths {
    add_length lengths $layer $length
  }
}
if {$routed_nets == 0} {
  error "long_net_layers: $database has no global routes"
}

# Share of each layer within its direction, and the weighted values
puts "long_net_layers: $long_nets of $routed_nets routed signal nets have $min_length um of guides or more"
foreach direction {HORIZONTAL VERTICAL} {
  set sum 0.0
  set r_sum 0.0
  set c_sum 0.0
  set rows {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if {[$tech_layer getDirection] ne $direction || ![dict exists $layer_rc $layer] || $layer in $skipped_layers} {
      continue
    }
    lassign [dict get $layer_rc $layer] r c
    set length [dict get $lengths $layer]
    set sum [expr {$sum + $length}]
    set r_sum [expr {$r_sum + $length * $r}]
    set c_sum [expr {$c_sum + $length * $c}]
    lappend rows $layer $length
  }
  if {$sum == 0} {
    error "long_net_layers: no $direction guides on layers with wire values"
  }
  foreach {layer length} $rows {
    puts [format "%-10s %-4s %10.0f um %5.1f%%" [string tolower $direction] $layer $length [expr {100.0 * $length / $sum}]]
  }
  puts [format "%-10s weighted resistance %.4f, capacitance %.3f per um" [string tolower $direction] \
    [expr {$r_sum / $sum}] [expr {$c_sum / $sum}]]
}
