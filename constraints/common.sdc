# Uncertainty, derates, drivers and loads shared by every level and mode

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays and checks
# take 10% each way in place of the 5% above. Delays through them are scaled
# by -cell_delay; their setup (-late) and hold (-early) checks by -cell_check,
# both made 10% larger.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
    set_timing_derate -early 1.10 -cell_check $register_files
    set_timing_derate -late 1.10 -cell_check $register_files
}

# The partition's delivered views already carry these derates on every arc,
# so the top takes its arcs at 1.0 rather than derating them a second time.
set partition_views [get_lib_cells -quiet {rs_ring_slow/rs_ring rs_ring_typical/rs_ring rs_ring_fast/rs_ring}]
if {[llength $partition_views]} {
    set_timing_derate -early 1.0 -cell_delay $partition_views
    set_timing_derate -late 1.0 -cell_delay $partition_views
}

# Timing views of a partition are written with SDC_IDEAL_DRIVERS set, because a
# driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
