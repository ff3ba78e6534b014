# hold-critical cells off SLVT
# An SLVT cell whose output meets hold at FF by less than slvt_hold_guard takes its LVT twin
# where its setup slack covers the slower cell, so that hold repair does not pad a path that the
# fastest cells made short.
set slvt_swapped 0
set slvt_kept 0
if {$slvt_hold_guard > 0} {
  set database [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} continue
    set twin [$database findMaster [regsub {_SL$} [$master getName] _L]]
    if {$twin eq "NULL"} continue
    set worst_hold {}
    set worst_setup {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      lappend worst_hold [get_property $pin slack_min]
      lappend worst_setup [get_property $pin slack_max]
    }
    if {![llength $worst_hold]} continue
    set hold [tcl::mathfunc::min {*}$worst_hold]
    set setup [tcl::mathfunc::min {*}$worst_setup]
    if {$hold >= $slvt_hold_guard} continue
    if {$setup < $slvt_setup_guard} {
      incr slvt_kept
      continue
    }
    $inst swapMaster $twin
    incr slvt_swapped
  }
}
puts "hold-critical SLVT cells: $slvt_swapped swapped to LVT, $slvt_kept kept for setup"
