source [file join [file dirname [info script]] settings.tcl]

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memories {
  read_lef $platform_dir/lef/$memory.lef
}

set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$memory.lib
  }
}

if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $top
}

if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
read_sdc $sdc_file
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
flow_hook setup

# worst setup and hold at each corner
proc report_corners {file} {
  global corners
  set channel [open $file a]
  foreach corner $corners {
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only }
      regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
      puts $channel "$corner $side worst slack $slack"
    }
  }
  close $channel
}
