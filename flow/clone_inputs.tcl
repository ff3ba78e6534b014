set block [ord::get_db_block]

# copies whose inputs lost their driver
# a repair after the split can rebuild the logic in front of a register and leave the D pin of
# one of its copies on the old net with no driver (seen on u_blend.blend_read_buffer). Such a pin
# goes back to the net of the same pin of its original, which carries the same signal.
set rejoined 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_clone[0-9]+_[0-9]+$} [$inst getName] -> original_name]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]])} continue
    set source [[$original findITerm [[$iterm getMTerm] getName]] getNet]
    if {$source eq "NULL"} continue
    $iterm disconnect
    $iterm connect $source
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr rejoined
  }
}
puts "register copies: $rejoined inputs joined again to their original's nets"
