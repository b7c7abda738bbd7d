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

# register files: upright, their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

# Turned register files have their pins in a row across the M5 straps, and a
# pin near a strap gets no via. The M5 straps therefore break for half a halo
# either side of each row of pins, held off by a blockage while the grid is
# built. Below the break they still feed the rows, and above it they still
# join the M6 straps over the files.
set pin_blockages {}
if {$register_file_turn} {
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set gap [dbu [expr {$macro_halo / 2.0}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin_x0 {}
    set pin_x1 {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_x0 [$box xMin]
      lappend pin_x1 [$box xMax]
      set pin_y [$box yMin]
    }
    lappend pin_blockages [odb::dbObstruction_create $block $m5 [expr {[tcl::mathfunc::min {*}$pin_x0] - $gap}] \
      [expr {$pin_y - $gap}] [expr {[tcl::mathfunc::max {*}$pin_x1] + $gap}] [expr {$pin_y + $gap}]]
  }
}

pdngen

foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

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

# Turned register files have their rails along the M5 straps, which the grid
# builder cannot join. Each M6 strap takes a stack of two cuts through an M5
# pad onto every rail of its net that it crosses, except where an M5 strap of
# the other net stands too close to the pad.
if {$register_file_turn} {
  set tech [[ord::get_db] getTech]
  set m5 [$tech findLayer M5]
  set lower_via [$tech findVia VIA45]
  set upper_via [$tech findVia VIA56]
  set pad_half [dbu 0.06]
  set cut_offset [dbu 0.048]
  set clearance [dbu [expr {0.12 + 0.072}]]
  set stacks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bounds [$inst getBBox]
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set swire [odb::dbSWire_create $net ROUTED]
      set crossing {}
      foreach centre $m6_straps parity [lsearch -all $m6_straps *] {
        set strap_net [expr {$parity % 2 == 0 ? "VDD" : "VSS"}]
        set y [dbu $centre]
        if {$strap_net eq $net_name && $y > [$bounds yMin] && $y < [$bounds yMax]} {
          lappend crossing $y
        }
      }
      set others {}
      foreach centre $m5_straps parity [lsearch -all $m5_straps *] {
        if {($parity % 2 == 0 ? "VDD" : "VSS") ne $net_name} {
          lappend others [dbu $centre]
        }
      }
      foreach shape [[lindex [[[$inst getMaster] findMTerm $net_name] getMPins] 0] getGeometry] {
        set rail [$shape getBox]
        $transform apply $rail
        set x [expr {([$rail xMin] + [$rail xMax]) / 2}]
        set blocked 0
        foreach other $others {
          if {abs($other - $x) < $clearance} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        foreach y $crossing {
          odb::dbSBox_create $swire $m5 [expr {$x - $pad_half}] [expr {$y - 2 * $pad_half}] \
            [expr {$x + $pad_half}] [expr {$y + 2 * $pad_half}] STRIPE
          foreach offset [list -$cut_offset $cut_offset] {
            odb::dbSBox_create $swire $lower_via $x [expr {$y + $offset}] STRIPE
            odb::dbSBox_create $swire $upper_via $x [expr {$y + $offset}] STRIPE
          }
          incr stacks
        }
      }
    }
  }
  puts "pdn: $stacks via stacks onto the turned register files"
  foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
  }
}

save_stage 2_pdn
