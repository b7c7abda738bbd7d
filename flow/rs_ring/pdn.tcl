# rs_ring power grid: M1 and M2 rails, M5 and M6 straps mirrored about the centre lines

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

# The straps alternate power and ground at half their pitch, so each layer's
# pattern is its own mirror image and the flipped copies in the top meet one mesh.
set m5_straps [symmetric_straps $core_x0 $core_x1 $m5_strap_pitch]
set m6_straps [symmetric_straps $core_y0 $core_y1 $m6_strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer straps width pitch low} [list M5 $m5_straps $m5_strap_width $m5_strap_pitch $core_x0 \
                                            M6 $m6_straps $m6_strap_width $m6_strap_pitch $core_y0] {
  set count [llength $straps]
  add_pdn_stripe -grid core -layer $layer -nets VDD -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 0] - $low}] -number_of_straps [expr {($count + 1) / 2}]
  add_pdn_stripe -grid core -layer $layer -nets VSS -width $width -pitch $pitch \
    -offset [expr {[lindex $straps 1] - $low}] -number_of_straps [expr {$count / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# the straps must come out as computed
foreach {layer expected} [list M5 $m5_straps M6 $m6_straps] {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$layer eq "M5"} {
          lappend found [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
          lappend found [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  set found [lsort -unique -real $found]
  if {[llength $found] != [llength $expected]} {
    error "pdn: $layer has [llength $found] straps, [llength $expected] planned"
  }
  foreach a $found b $expected {
    if {abs($a - $b) > 0.002} {
      error "pdn: $layer strap at $a, planned at $b"
    }
  }
}

save_stage 2_pdn
