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

# Each rail's bumps stand on a grid of the bump pitch, with columns on the
# die's centre line and the two rails half a pitch apart along the columns.
# Sign-off feeds each partition's current in on that centre line, so both
# rails have bumps near it. A bump feeds every
# M9 strap of its rail that its pad covers, at points along it, because M9
# is thin.
set die [[ord::get_db_block] getDieArea]
set die_x0 [micron [$die xMin]]
set die_x1 [micron [$die xMax]]
set die_y0 [micron [$die yMin]]
set die_y1 [micron [$die yMax]]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set columns [strap_centres $net M9]
  set first_x [expr {$centre_x - floor(($centre_x - $die_x0 - $bump_pad / 2.0) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$centre_y + $shift * $bump_pitch - floor(($centre_y + $shift * $bump_pitch - $die_y0 - $bump_pad / 2.0) / $bump_pitch) * $bump_pitch}]
  for {set bump_x $first_x} {$bump_x <= $die_x1 - $bump_pad / 2.0} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y <= $die_y1 - $bump_pad / 2.0} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach x $columns {
        if {abs($x - $bump_x) > $bump_pad / 2.0} {
          continue
        }
        foreach step $bump_feed_steps {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $step}]]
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
