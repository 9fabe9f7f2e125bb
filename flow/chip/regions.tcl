set halo [expr {round($MACRO_HALO * $dbu)}]

# regions from the floorplan: the partition's edges, the SRAM columns and the gaps between SRAM rows
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $SRAM} {
    lappend srams $inst
  } elseif {$master eq $PARTITION_MASTER} {
    set partition $inst
  }
}
set partition_box [$partition getBBox]
set core [$block getCoreArea]
set column_a [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set column_b [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set channel_x [expr {([$partition_box xMax] + $column_a) / 2}]
set column_a_srams [lsort -integer -index 1 [lmap inst $srams {
  if {[[$inst getBBox] xMin] != $column_a} continue
  list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set band_edges {}
foreach {lower upper} {1 2 3 4} {
  lappend band_edges [expr {([lindex $column_a_srams $lower 2] + [lindex $column_a_srams $upper 1]) / 2}]
}
lassign $band_edges band_1_top band_2_top
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set regions [list \
  south_west [list $x0 $y0 $channel_x [$partition_box yMin]] \
  west [list $x0 [$partition_box yMin] $channel_x $y1] \
  band_1 [list $channel_x $y0 $x1 $band_1_top] \
  band_2_a [list $channel_x $band_1_top $column_b $band_2_top] \
  band_2_b [list $column_b $band_1_top $x1 $band_2_top] \
  band_3_a [list $channel_x $band_2_top $column_b $y1] \
  band_3_b [list $column_b $band_2_top $x1 $y1]]

