set period 5000
source [file join [file dirname [info script]] clock.sdc]

# scan shift holds scan_en high, which opens every clock gate and holds every memory disabled
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, half the shift period outside
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$period / 2}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$period / 2}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
