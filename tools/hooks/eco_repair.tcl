# without hold padding, ends that meet the margin get nothing in hand
if {!$eco_hold_padding} {
  lappend repair_options -hold_missed_only
}
