set design_input $::env(SYNTH_NETLIST)
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# outline from the synthesized area, unless frozen
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $outline] == 2} {
  lassign $outline core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [snap [expr {sqrt($core_area / $aspect)}] $macro_grid_x]
  set core_height [snap [expr {$core_width * $aspect}] $macro_grid_y]
}
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# memories stand in columns west of the logic, mirrored so that their pins (all on the west edge of
# the master) face east. Accumulator windows and the stacked tile buffers hang from the north edge,
# the luma windows stand on the south edge, and each row starts past the strip for the input registers.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set accumulator_windows [macros_of fakeram7_2048x39]
set tile_buffers [macros_of fakeram7_256x256]
set luma_windows [macros_of fakeram_256x128]
lassign $memory_counts accumulator_count tile_count luma_count
if {[llength $accumulator_windows] != $accumulator_count || [llength $tile_buffers] != $tile_count \
    || [llength $luma_windows] != $luma_count} {
  error "expected $accumulator_count accumulator windows, $tile_count tile buffers and $luma_count luma windows"
}

set x [snap [expr {$core_left + $input_strip}] $macro_grid_x]
foreach inst $accumulator_windows {
  lassign [macro_size $inst] width height
  set y [snap [expr {$core_top - $height}] $macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set x [snap [expr {$x + $width + $channel + $macro_grid_x - 1e-6}] $macro_grid_x]
}

# With five accumulator windows the stacked tile buffers move to the east edge, pins facing west,
# so the blend lies between the pins of the last accumulator window and those of the tile buffers.
set y $core_top
foreach inst $tile_buffers {
  lassign [macro_size $inst] width height
  set y [snap [expr {$y - $height}] $macro_grid_y]
  if {$tile_buffer_edge eq "east"} {
    set x [expr {floor(($core_right - $width) / $macro_grid_x + 1e-6) * $macro_grid_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  }
}

set x [snap [expr {$core_left + $input_strip}] $macro_grid_x]
set y [snap $core_bottom $macro_grid_y]
foreach inst $luma_windows {
  lassign [macro_size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set x [snap [expr {$x + $width + $channel + $macro_grid_x - 1e-6}] $macro_grid_x]
}

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] > $core_right * $dbu || [$box yMin] < $core_bottom * $dbu} {
    error "[$inst getName] lies outside the core of $core_width x $core_height um"
  }
  $inst setPlacementStatus FIRM
}

# channels
# each memory's pin edge that faces the back of another memory gets a hard placement blockage over
# the gap between them, so the pins keep room for their wires.
foreach inst $macros {
  set pins [$inst getBBox]
  foreach other $macros {
    set back [$other getBBox]
    set gap [expr {([$back xMin] - [$pins xMax]) / double($dbu)}]
    set low [expr {max([$pins yMin], [$back yMin]) / double($dbu)}]
    set high [expr {min([$pins yMax], [$back yMax]) / double($dbu)}]
    if {$gap > 0 && $gap < 2 * $channel && $high > $low} {
      create_blockage -region [list [expr {[$pins xMax] / double($dbu)}] $low [expr {[$back xMin] / double($dbu)}] $high]
    }
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $shortest_row

# pins
proc ports_in_order {prefix} {
  set found {}
  foreach port [get_ports ${prefix}*] {
    set name [get_full_name $port]
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list $name $index]
  }
  lmap pair [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $pair 0 }
}
proc pin_region {edge ports low high} {
  global core_left core_bottom core_width core_height
  if {$edge in {left right}} {
    set from [expr {$core_bottom + $low * $core_height}]
    set to [expr {$core_bottom + $high * $core_height}]
  } else {
    set from [expr {$core_left + $low * $core_width}]
    set to [expr {$core_left + $high * $core_width}]
  }
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $from $to]
  set_io_pin_constraint -pin_names $ports -group -order
}
# a drop-in grade takes every pin where the given pin order of the release puts it
if {$pin_places ne ""} {
  set channel [open $pin_places]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge layer x y stream name
    set size [expr {$layer eq $pin_layer_horizontal ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  }
  close $channel
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus PLACED
    }
  }
} else {
  foreach {prefix low high} $west_regions {
    pin_region left [ports_in_order $prefix] $low $high
  }
  foreach {prefix low high} $east_regions {
    pin_region right [ports_in_order $prefix] $low $high
  }

  # scan pins go in pairs along the south edge, one pair under each chain's stripe of the core
  set scan_inputs [ports_in_order scan_in]
  set scan_outputs [ports_in_order scan_out]
  set pairs [llength $scan_inputs]
  for {set chain 0} {$chain < $pairs} {incr chain} {
    set middle [expr {($chain + 0.5) / $pairs}]
    pin_region bottom [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] \
      [expr {$middle - 0.2 / $pairs}] [expr {$middle + 0.2 / $pairs}]
  }
  pin_region bottom {rst_n clk scan_en} 0.47 0.53
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_design_area > $reports/2_floorplan_area.txt
