# Nets and names of a database's cells, for the count scripts

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Unit of a cell: its path down to the first module instance (u_*), with
# generate indices folded
proc unit_of {name} {
  set kept {}
  foreach part [split [plain_name $name] .] {
    lappend kept [regsub -all {\[[0-9]+\]} $part {[*]}]
    if {[string match u_* $part]} {
      return [join $kept .]
    }
  }
  return "(top level)"
}
