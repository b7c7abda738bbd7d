# Swap every flop for its scan twin, scan enable connected, scan input left for stitching

source flow/common/setup.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port $scan_enable_port drives nothing"
}

# The kit has no scan twin with a Q output or an asynchronous reset, so such
# a flop stops the flow here rather than leaving a hole in the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive flavor]} {
    if {[regexp {^DFF} [$master getName]]} {
      error "scan_swap: $name is a [$master getName], which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavor]

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Repair during placement would buffer scan enable for a case-analysis
# constant. Stitching builds its tree instead, so the net stays as it is till then.
$scan_enable setDoNotTouch 1

report_design_area
save_stage 3_scan_swap
