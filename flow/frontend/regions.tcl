# bands of equal height along the strip, from the clock pin at the south edge
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($CLOCK_BANDS)}]
set regions {}
for {set band 1} {$band <= $CLOCK_BANDS} {incr band} {
  lappend regions band_$band [list [$core xMin] [expr {round([$core yMin] + ($band - 1) * $band_height)}] \
    [$core xMax] [expr {round([$core yMin] + $band * $band_height)}]]
}
