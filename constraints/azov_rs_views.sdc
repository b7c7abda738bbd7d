# Azov-RS top, as its timing views are written

source [file join [file dirname [info script]] azov_rs_func.sdc]

# The views leave scan_en free, so that the model carries the enable's
# setup and hold checks into the chip's shift mode. The chip's functional
# mode holds the pin at 0 on its own.
unset_case_analysis [get_ports scan_en]
