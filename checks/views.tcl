set platform $::env(PLATFORM_DIR)
set role $::env(VIEWS_ROLE)
set memories {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39}
set kit_corner {slow SS fast FF}

proc microns {value} {
  return [format %.4f [expr {$value / 1000.0}]]
}

proc box_line {tag name layer box} {
  puts "$tag $name $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# worst setup and hold slack through every port but the clock, in ps
# A port held by case analysis has no path, and its slack property then reads a false number.
proc port_slacks {corner} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] eq "clk" || $direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach {delay property} {max slack_max min slack_min} {
      if {[llength [find_timing_paths $side $port -path_delay $delay]]} {
        lappend slacks [get_property $port $property]
      } else {
        lappend slacks INF
      }
    }
    puts "SLACK $corner $direction [get_full_name $port] [join $slacks]"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$role eq "block"} {
  # routed block at one corner
  set corner $::env(VIEWS_CORNER)
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_[dict get $kit_corner $corner]_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
    }
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_def $::env(VIEWS_DEF)
  read_spef $::env(VIEWS_SPEF)
  set clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # register that the constraints count the port delays from
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the constraints name [llength $chosen] reference registers for clk"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $reference]"
  }
  puts "REFERENCE $corner $early $late [get_full_name $reference]"
  port_slacks $corner

  # pins and supply straps of the layout
  if {$corner eq "slow"} {
    set block [ord::get_db_block]
    box_line DIE tde - [$block getDieArea]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          box_line PIN [$bterm getName] [[$box getTechLayer] getName] $box
        }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          if {$layer in {M8 M9}} {
            box_line STRAP [$net getName] $layer $wire
          }
        }
      }
    }
  }
} else {
  # the views at one corner
  set corner $::env(VIEWS_CORNER)
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_LIB)
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
  }

  # abstract as the chip's router reads it
  set master [[ord::get_db] findMaster tde]
  if {$master eq "NULL"} {
    error "the abstract has no macro tde"
  }
  puts "SIZE [microns [$master getWidth]] [microns [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        box_line LEFPIN [$mterm getName] [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    box_line OBS - [[$box getTechLayer] getName] $box
  }

  # one instance of the block, its ports wired straight to the top
  set buses {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  # one file for each corner, since both view sessions run side by side
  set wrapper $::env(VIEWS_OUT)/tde_wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module tde_wrapper ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  tde u_tde ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design tde_wrapper

  foreach lib_pin [get_lib_pins -quiet tde_$corner/tde/*] {
    puts "LIBPIN $corner [get_property $lib_pin direction] [get_name $lib_pin]"
  }

  # The model's setup and hold checks hold the block's derates and its delays do not, so the constraints'
  # cell derates apply to the delays alone, as for every other cell. The clock is propagated, because with
  # an ideal clock the timer moves the model's checks by its insertion delay.
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  port_slacks $corner
}
puts "DONE $role"
