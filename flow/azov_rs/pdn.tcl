# azov_rs power grid: an M8 and M9 mesh for the bumps, M7 drop columns into the partitions'
# M6 straps, and M5 and M6 straps over the top's own rows

source flow/common/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
set die [$block getDieArea]

# Partitions and the band between the inner pair
set partitions {}
set band_y0 [$die yMin]
set band_y1 [$die yMax]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle_y} {
    set band_y0 [expr {max($band_y0, [$box yMax] + [dbu $partition_halo])}]
  }
  if {[$box yMin] > $die_middle_y} {
    set band_y1 [expr {min($band_y1, [$box yMin] - [dbu $partition_halo])}]
  }
}

# Sign-off hands each partition's current to its M6 straps at the
# partition's vertical centre line, so the drop columns are counted from
# that line. All four copies share it, mirrored or not.
set feed_box [[lindex $partitions 0] getBBox]
set feed_x [micron [expr {([$feed_box xMin] + [$feed_box xMax]) / 2}]]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] != [$feed_box xMin] + [$feed_box xMax]} {
    error "pdn: [$inst getName] is not centred on x = $feed_x"
  }
}

# Each rail alternates with the other at half the pitch, mirrored about the middle.
proc add_straps {grid layer straps width low} {
  set pitch [expr {2.0 * ([lindex $straps 1] - [lindex $straps 0])}]
  set count [llength $straps]
  add_pdn_stripe -grid $grid -layer $layer -nets VDD -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 0] - $low}] -number_of_straps [expr {($count + 1) / 2}]
  add_pdn_stripe -grid $grid -layer $layer -nets VSS -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 1] - $low}] -number_of_straps [expr {$count / 2}]
}

proc add_column_strap {net x} {
  global m7_strap_width supply_column_width core_x0
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_strap_width -pitch $supply_column_width \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 [symmetric_straps $core_x0 $core_x1 $m5_strap_pitch] $m5_strap_width $core_x0
add_straps core M6 [symmetric_straps $core_y0 $core_y1 $m6_strap_pitch] $m6_strap_width $core_y0

# Drop columns: a power and a ground strap in each, clear of the crossing buses.
# The centre column puts its ground strap right over the feed line, between
# two power straps, so neither rail's current runs along a partition strap
# to reach M7. The straps keep 0.156 um apart, because at 0.072 the grid
# builder drops the middle one.
set flank 0.7
foreach offset $supply_columns {
  set centre [expr {$feed_x + $offset}]
  if {$offset == 0.0} {
    add_column_strap VDD [expr {$centre - $flank}]
    add_column_strap VSS $centre
    add_column_strap VDD [expr {$centre + $flank}]
  } else {
    add_column_strap VDD [expr {$centre - $supply_column_width / 4.0}]
    add_column_strap VSS [expr {$centre + $supply_column_width / 4.0}]
  }
}

# Band columns at the ends of the band, which hold the register files and the
# clock and fill ports. They stop at the band's edges: the grid builder cuts
# them at M7 blockages laid over the rest of the die for as long as it runs,
# because full-height columns here congested the west end of u_ring2.
set band_columns {-100.0 100.0}
set band_blockages {}
foreach offset $band_columns {
  set centre [expr {$feed_x + $offset}]
  add_column_strap VDD [expr {$centre - $supply_column_width / 4.0}]
  add_column_strap VSS [expr {$centre + $supply_column_width / 4.0}]
  set x0 [dbu [expr {$centre - $supply_column_width / 2.0}]]
  set x1 [dbu [expr {$centre + $supply_column_width / 2.0}]]
  foreach {y0 y1} [list [$die yMin] $band_y0 $band_y1 [$die yMax]] {
    lappend band_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] $x0 $y0 $x1 $y1]
  }
}

# Mesh on M8 and M9. Straps wider than 1 um need more than 2 um to the other
# rail's straps, or the grid builder drops the rail added second without a
# word (ground at 1.8 um on a 6.25 um pitch). Straps of 1 um need just over
# 1 um, so each rail has one every 4.2 um: a bump pad covers three or four of
# its rail's M9 straps, and no M6 strap is more than 2.1 um from an M8 strap
# of its rail.
set mesh_strap_width 1.0
set mesh_strap_pitch 4.2
add_straps core M8 [symmetric_straps $core_y0 $core_y1 $mesh_strap_pitch] $mesh_strap_width $core_y0
add_straps core M9 [symmetric_straps $core_x0 $core_x1 $mesh_strap_pitch] $mesh_strap_width $core_x0

# V6 at the deck's 45 nm cut spacing gives four rows of seven cuts on each
# crossing of a partition's M6 strap with a drop column, where {0.34 0.08}
# gave three rows of two.
set drop_cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# In the band the wide arrays crowd the signals' own V6 vias (577 violations
# left by the detailed route, mostly M7 shorts and V6 spacing), so the top's
# own straps keep the sparser cuts. Over the partitions the top has no V6 of
# its own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions take their supply on their M6 straps from the drop columns above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $drop_cut_pitch

# register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}

save_stage 2_pdn
