# Use of the crossing layer over the named instances after a global route,
# from the routing guides, and the gcells over them that the router counts as congested

set congested {}
set report [open $report_dir/congestion.rpt]
while {[gets $report line] >= 0} {
  regexp {congestion:(\d+)} $line -> amount
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend congested [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $amount]
  }
}
close $report

set use [open $report_dir/layer_use.rpt w]
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $crossing_layer]
foreach name $crossing_regions {
  set box [[$block findInst $name] getBBox]
  set length 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set g [$guide getBox]
      set dx [expr {min([$g xMax], [$box xMax]) - max([$g xMin], [$box xMin])}]
      set dy [expr {min([$g yMax], [$box yMax]) - max([$g yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set length [expr {$length + ([$layer getDirection] eq "VERTICAL" ? $dy : $dx)}]
      }
    }
  }

  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [expr {[$box dx] / [$layer getPitch]}]
    set span [$box dy]
  } else {
    set tracks [expr {[$box dy] / [$layer getPitch]}]
    set span [$box dx]
  }

  # Tracks under the supply straps, each widened by the spacing on both sides.
  set spacing [$layer getSpacing]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach piece [$swire getWires] {
        if {[$piece isVia] || [$piece getTechLayer] ne $layer} {
          continue
        }
        set dx [expr {min([$piece xMax], [$box xMax]) - max([$piece xMin], [$box xMin])}]
        set dy [expr {min([$piece yMax], [$box yMax]) - max([$piece yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          lappend spans [expr {$vertical ? [list [expr {[$piece xMin] - $spacing}] [expr {[$piece xMax] + $spacing}]] \
                                        : [list [expr {[$piece yMin] - $spacing}] [expr {[$piece yMax] + $spacing}]]}]
        }
      }
    }
  }
  set supply 0
  set reach -1e12
  foreach interval [lsort -integer -index 0 $spans] {
    lassign $interval low high
    if {$high > $reach} {
      set supply [expr {$supply + $high - max($low, $reach)}]
      set reach $high
    }
  }
  set supply_tracks [expr {double($supply) / [$layer getPitch]}]

  # Gcells on the instance's edge are left out: their load is that of the channel beside it.
  set cells 0
  set excess 0
  set edge [dbu 1.0]
  foreach entry $congested {
    lassign $entry x y amount
    if {[dbu $x] > [$box xMin] + $edge && [dbu $x] < [$box xMax] - $edge && [dbu $y] > [$box yMin] + $edge && [dbu $y] < [$box yMax] - $edge} {
      incr cells
      incr excess $amount
    }
  }

  set signal_use [expr {100.0 * $length / $span / $tracks}]
  set supply_use [expr {100.0 * $supply_tracks / $tracks}]
  set line [format "%s use over %s: %.1f%% of %d tracks (signals %.1f%%, supply straps %.1f%%), %d gcells inside it over the adjusted capacity by %d tracks" \
    $crossing_layer $name [expr {$signal_use + $supply_use}] $tracks $signal_use $supply_use $cells $excess]
  puts $line
  puts $use $line
}
close $use
