# rs_ring partition, as its timing views are written

source [file join [file dirname [info script]] rs_ring_func.sdc]

# The views leave scan_en free, so that the model carries the enable's
# setup and hold checks into the top's shift mode. The top's functional
# mode holds the pin at 0 on its own.
unset_case_analysis [get_ports scan_en]
