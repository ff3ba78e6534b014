proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves along the wider spread until every group fits
proc split_by_location {leaves groups} {
  if {$groups <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves { lindex $leaf 3 }]
  set ys [lmap leaf $leaves { lindex $leaf 4 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 3 : 4}]
  set sorted [lsort -integer -index $axis $leaves]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double([llength $leaves]) * $low_groups / $groups)}]
  concat \
    [split_by_location [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
    [split_by_location [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]
}

