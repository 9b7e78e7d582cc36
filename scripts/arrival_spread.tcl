# Spread of a group of arrivals

# Return min, mean, max and the largest distance from the mean of a list
proc spread {values} {
  if {![llength $values]} {
    error "spread: empty group"
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set sorted [lsort -real $values]
  set far 0.0
  foreach value $values {
    set far [expr {max($far, abs($value - $mean))}]
  }
  return [list [lindex $sorted 0] $mean [lindex $sorted end] $far]
}
