source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# read dma, next to the block
set tile_inputs [get_ports {tile_in_data[*] tile_in_valid}]
set_input_delay {*}$outside -max 263 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 263 [get_ports tile_in_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_in_ready]

# previous frame, luma and accumulator
set frame_inputs [get_ports {luma_in_data[*] luma_in_valid acc_in_data[*] acc_in_valid}]
set frame_outputs [get_ports {luma_in_ready acc_in_ready}]
set_input_delay {*}$outside -max 296 $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs
set_output_delay {*}$outside -max 296 $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# write dma, across the post-processor
set write_outputs [get_ports {pix_out_data[*] pix_out_valid wb_out_data[*] wb_out_valid}]
set write_inputs [get_ports {pix_out_ready wb_out_ready}]
set_output_delay {*}$outside -max 329 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max 329 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# reset and test ports
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
