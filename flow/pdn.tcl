add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# the cell rails reach the M9 straps through via stacks kept to a few cuts across, so that the
# stacks leave most of the vertical tracks on M3 to M7 to the signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $top_cut_pitch -max_columns $stack_columns

# M8 straps
# M8 runs parallel to the rails, and pdngen stacks a via through M8 only where a strap of the same
# net lies there, so M8 in the core grid leaves every rail between two M8 straps unconnected
# (PDN-0179). The M8 straps therefore form a grid of their own, joined to M9 alone. Each lies
# centred on a rail of its own net and is narrow enough to clear the stack pads of the rails
# beside it.
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer M8 -width $spread_width -spacing $spread_spacing -pitch $spread_pitch -offset $spread_offset
add_pdn_connect -grid spread -layers {M8 M9} -cut_pitch $top_cut_pitch

# memories, whose supply pins lie on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $top_cut_pitch -max_columns $stack_columns

pdngen

# stacks under an M8 strap of the other net
# over the memories the M4 pins do not line up with the rails, and a few stacks there meet an M8
# strap of the other net, which pdngen reports (PDN-0252) but leaves in place. Those stacks go.
set block [ord::get_db_block]
set clearance [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list $net [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap owner left bottom right top
        if {$owner ne $net && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# stacks cut short at a halo
# an M9 strap that straddles the edge of a memory's halo meets the rails only over part of its
# width, and pdngen fits a narrower stack there whose V8 cuts break cut spacing and whose M8 pads
# break minimum step. Such a stack goes whole, with its pads, and the rail takes its current from
# the next strap.
set strap_span [expr {round($strap_width * [$block getDbUnitsPerMicron])}]
set pad_limit [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set trimmed 0
foreach net {VDD VSS} {
  set short {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M8" && [$box xMax] - [$box xMin] < $strap_span} {
        lappend short [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}
                || [$box xMax] - [$box xMin] >= $pad_limit || [$box yMax] - [$box yMin] >= $pad_limit} {
        continue
      }
      foreach area $short {
        lassign $area left bottom right top
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
        odb::dbSBox_destroy $box
        incr trimmed
        break
      }
    }
  }
}
puts "power grid: [llength $straps] M8 shapes, $removed stack vias under the other net and $trimmed shapes of stacks cut short removed"

check_power_grid -net VDD
check_power_grid -net VSS
