set platform $::env(PLATFORM_DIR)
set design $::env(FANOUT_DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}

if {[string match *.def* $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design tde
}
set block [ord::get_db_block]

# buffers and inverters pass their loads on
set repeater_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $repeater_masters $master]} continue
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set repeater 0
  if {$lib_cell ne ""} {
    set repeater [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
  }
  dict set repeater_masters $master $repeater
}

proc loads {net depth} {
  global repeater_masters
  set direct 0
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr direct
    set inst [$iterm getInst]
    if {$depth < 16 && [dict get $repeater_masters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr total [lindex [loads [$output getNet] [expr {$depth + 1}]] 1]
        }
      }
    } else {
      incr total
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr direct
      incr total
    }
  }
  list $direct $total
}

set registers 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [loads $net 0] direct total
    puts "REGISTER [$inst getName] [[$iterm getMTerm] getName] [$net getName] $direct $total"
  }
}
puts "SUMMARY instances [llength [$block getInsts]] registers $registers"
