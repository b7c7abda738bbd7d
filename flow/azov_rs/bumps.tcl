# Feed points for the static drop check: each rail's bumps 50 um apart on
# the M9 mesh, printed as the power.sources entry of the sign-off configuration

source flow/azov_rs/corners.tcl
read_db $build_dir/final.odb

# Strap centres of a net on a layer, in um, across the direction of the strap
proc strap_centres {net_name layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach piece [$swire getWires] {
      if {[$piece isVia] || [$piece getTechLayer] ne $layer} {
        continue
      }
      set centre [expr {$vertical ? ([$piece xMin] + [$piece xMax]) / 2 : ([$piece yMin] + [$piece yMax]) / 2}]
      dict set centres $centre 1
    }
  }
  return [lmap centre [lsort -integer [dict keys $centres]] {micron $centre}]
}

# Every second strap of a rail is 50 um from the next. A bump stands where an
# M9 strap of its rail crosses an M8 strap of it, and it is fed at points
# along the M9 strap that its pad covers, because M9 is thin.
set die [[ord::get_db_block] getDieArea]
set die_y0 [micron [$die yMin]]
set die_y1 [micron [$die yMax]]
set lines {}
foreach net {VDD VSS} {
  set points {}
  set columns [strap_centres $net M9]
  set rows [strap_centres $net M8]
  for {set i 0} {$i < [llength $columns]} {incr i 2} {
    for {set j 1} {$j < [llength $rows]} {incr j 2} {
      set x [lindex $columns $i]
      set y [lindex $rows $j]
      foreach step $bump_feed_steps {
        set point_y [expr {$y + $step}]
        if {$point_y > $die_y0 && $point_y < $die_y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net fed at [llength $points] points"
}
set file [open $build_dir/reports/final/power_sources.toml w]
puts $file [join $lines \n]
close $file
