set_signoff_aim -placed
set_opt_config -keep_port_buffers 1 -copy_registers any -area_per_period 10 -close_reachable 1
