# Feed points for the static drop check: each rail's bumps on the M9 mesh,
# printed as the power.sources entry of the sign-off configuration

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

# A bump stands where an M9 strap of its rail crosses an M8 strap of it, on
# straps a bump pitch apart, and feeds every M9 strap of its rail that its
# pad covers, at points along it, because M9 is thin.
set die [[ord::get_db_block] getDieArea]
set die_y0 [micron [$die yMin]]
set die_y1 [micron [$die yMax]]
set lines {}
foreach net {VDD VSS} {
  set points {}
  set columns [strap_centres $net M9]
  set rows [strap_centres $net M8]
  set column_step [expr {max(1, int(round($bump_pitch / ([lindex $columns 1] - [lindex $columns 0]))))}]
  set row_step [expr {max(1, int(round($bump_pitch / ([lindex $rows 1] - [lindex $rows 0]))))}]
  for {set i [expr {$column_step / 2}]} {$i < [llength $columns]} {incr i $column_step} {
    for {set j [expr {$row_step / 2}]} {$j < [llength $rows]} {incr j $row_step} {
      set bump_x [lindex $columns $i]
      set bump_y [lindex $rows $j]
      foreach x $columns {
        if {abs($x - $bump_x) > $bump_pad / 2.0} {
          continue
        }
        foreach step $bump_feed_steps {
          set y [expr {$bump_y + $step}]
          if {$y > $die_y0 && $y < $die_y1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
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
