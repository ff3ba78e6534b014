# threshold voltage recovery
# An SLVT cell takes its LVT twin where every path through its outputs keeps vt_recover_slack at
# SS after the swap. Cells are taken from the most slack down, and each is timed again before its
# swap, so that the cells of one path do not all spend the same slack. The twins share the
# footprint and pins, so wires stay as they are.
set vt_recovered 0
set vt_candidates {}
set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch]} continue
  # clock gates and buffers keep their delay, so skew stays as the tree was built
  if {[string match ICG* [$master getName]]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} continue
  set twin [$database findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL"} continue
  set pins [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == output"]
  if {![llength $pins]} continue
  set slack [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  if {$slack >= $vt_recover_slack} {
    lappend vt_candidates [list $slack $inst $twin $pins]
  }
}
foreach candidate [lsort -real -decreasing -index 0 $vt_candidates] {
  lassign $candidate slack inst twin pins
  set slack [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  if {$slack < $vt_recover_slack} continue
  set master [$inst getMaster]
  $inst swapMaster $twin
  set after [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  if {$after < $vt_recover_slack} {
    $inst swapMaster $master
    continue
  }
  incr vt_recovered
}
puts "threshold recovery: $vt_recovered of [llength $vt_candidates] SLVT cells with $vt_recover_slack ps or more to LVT"
