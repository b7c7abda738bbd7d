# Uncertainty, derates, drivers and loads shared by every level and mode

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays and checks
# take 10% each way in place of the 5% above.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}

# Timing views of a partition are written with SDC_IDEAL_DRIVERS set, because a
# driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
