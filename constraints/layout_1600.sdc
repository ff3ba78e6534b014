set period 625.0
source [file join [file dirname [info script]] clock.sdc]

# scan_en stays free during layout, so that the shift paths are timed at the functional clock and get hold repair
source [file join [file dirname [info script]] streams.sdc]

# scan_en changes only between shift and capture, which the 200 MHz test clock paces, so its paths
# get seven functional cycles (4.4 ns) instead of one
set_multicycle_path 7 -setup -from [get_ports scan_en]
set_multicycle_path 6 -hold -from [get_ports scan_en]
