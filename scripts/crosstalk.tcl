# Crosstalk bound on a routed level's worst setup or hold paths

set platform_dir $::env(PLATFORM_DIR)
set level $::env(CROSSTALK_LEVEL)
set check $::env(CROSSTALK_CHECK)
set spef $::env(CROSSTALK_SPEF)
set out_dir $::env(CROSSTALK_OUT)
file mkdir $out_dir

# Coupling is counted twice on the late side and not at all on the early
# side, which bounds what a neighbour switching against or with a net can do.
set bounds {
  setup {corner slow tag SS delay max factor 2.0}
  hold {corner fast tag FF delay min factor 0.0}
  extract {corner slow tag SS}
}
if {![dict exists $bounds $check]} {
  error "crosstalk: no check $check"
}
dict with bounds $check {}

# Libraries of the check's corner, the slow one for the extraction
# The register file view is in ns and pF, so it follows the cells, whose
# first library sets the units. The top times its partitions by their views.
set register_file [dict get {rs_ring fakeregfile_64x64 azov_rs fakeregfile_128x64} $level]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/$register_file.lib
if {$level eq "azov_rs"} {
  read_liberty $::env(RING_VIEWS)/rs_ring_$corner.lib
}

# Routed level
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$register_file.lef
if {$level eq "azov_rs"} {
  read_lef $::env(RING_VIEWS)/rs_ring.lef
}
read_def $::env(CROSSTALK_DEF)

# Parasitics with the couplings kept apart, and the kit's via resistances.
# The extraction's default threshold of 0.1 fF would put the smaller
# couplings to ground and out of the bound, so it is lowered to 0.01 fF.
if {$check eq "extract"} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0.01
  write_spef $spef
  exit
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
set path_count $::env(CROSSTALK_PATHS)
foreach name {paths.tsv nets.tsv summary.txt} {
  file delete $out_dir/$name
}

# A path's pins from its startpoint to its endpoint, and the nets that
# join them. The path's own list runs backwards into the launching clock,
# whose nets stay out, so only the data nets take the factor.
proc data_pins {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set first [lsearch -exact $pins $start]
  if {$first < 0} {
    error "crosstalk: startpoint $start is not on its own path"
  }
  return [lrange $pins $first end]
}

proc terminal {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# A port's net carries the port's name.
proc data_nets {pins} {
  set nets {}
  foreach pin $pins {
    if {[llength [get_ports -quiet $pin]]} {
      set net [get_nets -quiet $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
    }
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

proc ps {value} {
  return [format %.1f $value]
}

# Nominal timing of the worst paths, one for each endpoint
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$path_count - 1}]]
if {[llength $ends] == 0} {
  error "crosstalk: no $check paths at the $corner corner"
}
set paths {}
set all_nets {}
foreach path_end $ends {
  set pins [data_pins $path_end]
  set nets [data_nets $pins]
  lappend all_nets {*}$nets
  lappend paths [dict create pins $pins nets $nets slack [get_property $path_end slack]]
}
puts "crosstalk: [llength $paths] $check paths at the $corner corner, worst [ps [dict get [lindex $paths 0] slack]] ps"

# Coupling shares of the path nets, and their parasitics alone with the
# couplings scaled. The timer's own coupling factor was seen to take no
# effect above 1 (a net of 4.7 fF coupling kept 6.35 fF at a factor of 2),
# so the file carries the factor instead.
set handle [open $out_dir/nets.txt w]
puts $handle [join [lsort -unique $all_nets] "\n"]
close $handle
exec python3 -B scripts/crosstalk_spef.py share $spef --nets $out_dir/nets.txt \
  --subset $out_dir/nets.spef --table $out_dir/shares.tsv --factor $factor >@ stdout
set shares [dict create]
set handle [open $out_dir/shares.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] net wire coupling share
  dict set shares $net [list $wire $coupling $share]
}
close $handle

# Bounded timing: the path nets' parasitics read again, and each path timed
# again through the same pins. Where -through finds nothing (seen on a scan
# input into a synchronizer and on a path of the ECO's wait counters), the
# path with the same pins is looked for among the worst 100 between its ends,
# then into its end.
# Paths of other clocks or edges can pass the same pins (scan inputs into
# registers' scan pins), so the worst of those with the same pins is taken,
# as the nominal path was the worst into its end.
proc same_path {pins delay} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [terminal $pin]
  }
  set from [list -from [terminal [lindex $pins 0]]]
  set to [list -to [terminal [lindex $pins end]]]
  foreach query [list [concat $from $through $to] [concat $from $to] $to] {
    set slacks {}
    foreach path_end [find_timing_paths {*}$query -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
      if {[data_pins $path_end] eq $pins} {
        lappend slacks [get_property $path_end slack]
      }
    }
    if {[llength $slacks]} {
      return [tcl::mathfunc::min {*}$slacks]
    }
  }
  error "crosstalk: the path from [lindex $pins 0] to [lindex $pins end] was not found again"
}

read_spef $out_dir/nets.spef
set bounded {}
foreach path $paths {
  lappend bounded [dict replace $path bound [same_path [dict get $path pins] $delay]]
}

# Paths, each with its nets' coupling and the net of the largest share
set report [open $out_dir/paths.tsv w]
puts $report "rank\tslack_ps\tbound_ps\tchange_ps\tnets\tcoupling_ff\tworst_net\tworst_share_pct\tstartpoint\tendpoint"
set net_paths [dict create]
set worst {}
set negative 0
set largest 0.0
set rank 0
foreach path $bounded {
  set slack [dict get $path slack]
  set bound [dict get $path bound]
  set coupling 0.0
  set worst_net ""
  set worst_share -1.0
  foreach net [dict get $path nets] {
    if {![dict exists $shares $net]} {
      error "crosstalk: no parasitics for net $net"
    }
    lassign [dict get $shares $net] wire net_coupling share
    set coupling [expr {$coupling + $net_coupling}]
    if {$share > $worst_share} {
      set worst_net $net
      set worst_share $share
    }
    set count 1
    set least $bound
    if {[dict exists $net_paths $net]} {
      lassign [dict get $net_paths $net] count least
      incr count
      set least [expr {min($least, $bound)}]
    }
    dict set net_paths $net [list $count $least]
  }
  set change [expr {$bound - $slack}]
  set pins [dict get $path pins]
  puts $report [join [list [incr rank] [ps $slack] [ps $bound] [ps $change] [llength [dict get $path nets]] \
    [format %.2f $coupling] $worst_net $worst_share [lindex $pins 0] [lindex $pins end]] "\t"]
  if {$worst eq "" || $bound < [lindex $worst 0]} {
    set worst [list $bound $slack [lindex $pins end]]
  }
  set largest [expr {max($largest, abs($change))}]
  if {$bound < 0} {
    incr negative
  }
}
close $report

# Nets, largest coupling share first
set rows {}
dict for {net values} $shares {
  lappend rows [list $net {*}$values {*}[dict get $net_paths $net]]
}
set table [open $out_dir/nets.tsv w]
puts $table "net\twire_ff\tcoupling_ff\tshare_pct\tpaths\tworst_bound_ps"
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row net wire coupling share count least
  puts $table [join [list $net $wire $coupling $share $count [ps $least]] "\t"]
}
close $table

lassign $worst bound slack end
set verdict [expr {$negative ? "FAIL" : "PASS"}]
set line "$verdict  $check at the $corner corner, coupling x$factor on [llength $bounded] paths:\
  worst [ps $bound] ps (nominal [ps $slack] ps) at $end, largest change [ps $largest] ps"
if {$negative} {
  append line ", $negative paths below zero"
}
set handle [open $out_dir/summary.txt w]
puts $handle $line
close $handle
puts $line
if {$negative} {
  exit 1
}
