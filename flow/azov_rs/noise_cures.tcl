# Noise cures on the nets of the paths that the crosstalk bound fails

source $::env(PNR_HOOKS)

# Repair's cures are kept to these nets by holding every other net, because
# on all nets they cost 31,000 repeaters (run rp1). The ends come from the
# bound of the routed top (scripts/noise_ends.py), and the nets of each are
# those of its worst path here.
proc path_terminal {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

set cured_nets {}
set handle [open $noise_cure_ends]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] from to
  set path_ends [find_timing_paths -from [path_terminal $from] -to [path_terminal $to] -path_delay max]
  if {[llength $path_ends] == 0} {
    error "noise_cures: no path from $from to $to"
  }
  foreach pin [[[lindex $path_ends 0] path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net ne ""} {
      lappend cured_nets [get_full_name $net]
    }
  }
}
close $handle
set cured_nets [lsort -unique $cured_nets]

set held_nets {}
foreach net [get_nets -hierarchical *] {
  if {[lsearch -sorted -exact $cured_nets [get_full_name $net]] < 0} {
    lappend held_nets $net
  }
}
puts "noise_cures: [llength $cured_nets] nets cured, [llength $held_nets] held"
set_dont_touch $held_nets
noise_settings 1
repair_design
noise_settings $noise_cures
unset_dont_touch $held_nets
