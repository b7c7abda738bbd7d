# Delay arcs of a written timing model, scaled by the level's derates

# The router writes setup, hold, pulse-width and period arcs with the
# derates of the session, but clock-to-output arcs without them. This copies
# the model with the delay tables of those arcs scaled (late arcs by the late
# derate, early arcs, which carry an sdf_cond, by the early one), so that
# every timing arc follows one rule. Slew tables stay as written, since
# derates leave slews alone.
#
# The shortest and longest clock tree paths stay nominal. They are no timing
# arc, but tell the top's tree builder where the block's registers sit, and
# derated they widen the spread it balances against by 10% of the tree.
proc derate_model_delays {nominal delivered library late early} {
  set input [open $nominal]
  set output [open $delivered w]
  set type ""
  set early_arc 0
  set factor ""
  while {[gets $input line] >= 0} {
    if {[regexp {^library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
      set early_arc 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early_arc 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      switch -- $type {
        rising_edge - falling_edge - combinational - "" {
          set factor [expr {$early_arc ? $early : $late}]
        }
        min_clock_tree_path - max_clock_tree_path {
          set factor ""
        }
        default {
          error "derate_model_delays: a delay table under timing type $type"
        }
      }
    } elseif {$factor ne "" && [regexp {^\s*values\s*\(|^\s*"} $line]} {
      set scaled {}
      foreach {whole row} [regexp -all -inline {"([^"]*)"} $line] {
        lappend scaled "\"[join [lmap value [split $row ,] {format %.4f [expr {$value * $factor}]}] ,]\""
      }
      regsub {"[^(]*"} $line [join $scaled ,] line
    }
    if {$factor ne "" && [string first ";" $line] >= 0} {
      set factor ""
    }
    puts $output $line
  }
  close $input
  close $output
}
