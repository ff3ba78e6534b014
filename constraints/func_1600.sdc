set period 625.0
source [file join [file dirname [info script]] clock.sdc]

# functional operation keeps scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] streams.sdc]
