# laypnr commands and messages that the ECO's layout stage alone uses

# The nets of the wiring faults that check_wiring counts, from its full
# listing, in which each fault is a line of its kind, the net, the layer and
# the place. A listing that names fewer faults than it counts is an error.
proc wiring_fault_nets {} {
  with_output_to_variable listing {set count [check_wiring -verbose]}
  set nets {}
  set lines 0
  foreach line [split $listing \n] {
    if {[regexp {^[A-Z][a-z]+( [a-z]+)? (\S+) [MV][0-9]+ \(} $line -> kind net]} {
      lappend nets $net
      incr lines
    }
  }
  if {$lines < $count} {
    error "wiring_fault_nets: $count faults, but $lines of them listed with a net"
  }
  return [lsort -unique $nets]
}
