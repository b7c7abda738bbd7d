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
set middle [expr {([micron [$die xMin]] + [micron [$die xMax]]) / 2.0}]

# Each rail alternates with the other at half the pitch, mirrored about the middle.
proc add_straps {grid layer straps width low} {
  set pitch [expr {2.0 * ([lindex $straps 1] - [lindex $straps 0])}]
  set count [llength $straps]
  add_pdn_stripe -grid $grid -layer $layer -nets VDD -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 0] - $low}] -number_of_straps [expr {($count + 1) / 2}]
  add_pdn_stripe -grid $grid -layer $layer -nets VSS -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 1] - $low}] -number_of_straps [expr {$count / 2}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 [symmetric_straps $core_x0 $core_x1 $m5_strap_pitch] $m5_strap_width $core_x0
add_straps core M6 [symmetric_straps $core_y0 $core_y1 $m6_strap_pitch] $m6_strap_width $core_y0

# Drop columns: a power and a ground strap in each, clear of the crossing buses.
set column_spacing [expr {$supply_column_width / 2.0 - $m7_strap_width}]
foreach offset $supply_columns {
  set centre [expr {$middle + $offset}]
  add_pdn_stripe -grid core -layer M7 -nets VDD -width $m7_strap_width -pitch $supply_column_width \
    -offset [expr {$centre - $supply_column_width / 4.0 - $core_x0}] -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -nets VSS -width $m7_strap_width -pitch $supply_column_width \
    -offset [expr {$centre + $supply_column_width / 4.0 - $core_x0}] -number_of_straps 1
}

add_straps core M8 [symmetric_straps $core_y0 $core_y1 $m8_strap_pitch] $m8_strap_width $core_y0
add_straps core M9 [symmetric_straps $core_x0 $core_x1 $m9_strap_pitch] $m9_strap_width $core_x0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions take their supply on their M6 straps from the drop columns above.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

save_stage 2_pdn
