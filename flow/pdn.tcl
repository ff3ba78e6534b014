add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# the cell rails reach the M9 straps through via stacks kept to a few cuts across, so that the
# stacks leave most of the vertical tracks on M3 to M7 to the signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $top_cut_pitch -max_columns $stack_columns

# memories, whose supply pins lie on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $top_cut_pitch -max_columns $stack_columns

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
