# scan flops first, so that the outline counts their area
source $::env(FLOW_DIR)/lib/scan_swap.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# areas by query: top-level cells, the SRAMs and the partition
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $SRAM} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {[$master getName] eq "ecd_frontend"} {
    set frontend $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set frontend_width [expr {[[$frontend getMaster] getWidth] / double($dbu)}]
set frontend_height [expr {[[$frontend getMaster] getHeight] / double($dbu)}]

# The frozen outline comes from 53% starting utilization: the standard-cell area
# of both levels after the scan swap plus the 12 SRAMs over the core, with the
# row across it wide enough for the partition beside the two SRAM columns. The
# derivation is in the specification (Floorplan); here the cells are counted
# against it, and a row too narrow for the partition and columns stops the run.
set fit_side [expr {$WEST_CHANNEL + $frontend_width + $FRONTEND_CHANNEL + 2 * $sram_width + $COLUMN_CHANNEL + $EAST_STRIP}]
set die_side $DIE_SIDE
lassign $CORE_AREA core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
if {$core_width < $fit_side} {
  error [format "floorplan: a core of %.2f um is narrower than the %.2f um that the partition and columns need" $core_width $fit_side]
}
puts [format "floorplan: top cells %.0f um2, partition cells %.0f um2, SRAMs %.0f um2" \
  $cell_area $FRONTEND_CELL_AREA $macro_area]
puts [format "floorplan: die %.2f um square, core %.2f x %.2f um at (%.2f, %.2f), utilization %.1f%% (start %d%%)" \
  $die_side $core_width $core_height $core_x $core_y \
  [expr {100.0 * ($cell_area + $FRONTEND_CELL_AREA + $macro_area) / ($core_width * $core_height)}] $CORE_UTILIZATION]

initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $::env(FLOW_DIR)/lib/tracks.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $PAD_DEPTH
make_fake_io_site -name IOLibCSite -width $PAD_DEPTH -height $PAD_DEPTH
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$SEAL_RING + $BOND_PAD}]

foreach {kind master} $SUPPLY_PADS {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply($kind) [$inst getName]
    }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}
foreach {side entries} $PAD_SIDES {
  set pads {}
  foreach entry $entries {
    if {[info exists supply($entry)]} {
      set pick [lsearch -glob $supply($entry) *_${side}*]
      if {$pick < 0} {
        error "floorplan: no $entry pad named for the $side side"
      }
      lappend pads [lindex $supply($entry) $pick]
      set supply($entry) [lreplace $supply($entry) $pick $pick]
    } else {
      set iterms [[[$block findBTerm $entry] getNet] getITerms]
      if {[llength $iterms] != 1} {
        error "floorplan: port $entry has no pad of its own"
      }
      lappend pads [[[lindex $iterms 0] getInst] getName]
    }
  }
  place_pads -row IO_[string toupper $side] $pads
}
foreach {kind master} $SUPPLY_PADS {
  if {[llength $supply($kind)] > 0} {
    error "floorplan: supply pads without a place: $supply($kind)"
  }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$IO_FILLERS
}
connect_by_abutment
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 -$BOND_PAD]
remove_io_rows

# Signal ports sit on the bond pads' Metal5, the highest signal layer, as a
# small square at the centre: the extraction counts a port's whole shape as
# wire on the pad's net. The supply ports keep the pads' TopMetal2.
set port_layer [[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER]
set port_half [expr {round($PORT_SIZE * $dbu / 2)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $port_layer [expr {$x - $port_half}] [expr {$y - $port_half}] \
      [expr {$x + $port_half}] [expr {$y + $port_half}]
    $pin setPlacementStatus FIRM
  }
}

# partition up the west strip, its top a channel's width below the core
lassign $FRONTEND_ORIGIN frontend_x frontend_y
place_macro -macro_name [$frontend getName] -location [list $frontend_x $frontend_y] -orientation R0

# SRAM columns A (inner) and B (east), three facing pairs each around a band:
# band 1 background of tones 0 and 1, band 2 tones 2 and 3, band 3 the output grid
set column_b [expr {$core_x + floor(($core_width - $EAST_STRIP - $sram_width) / $site_width) * $site_width}]
set column_a [expr {$column_b - ceil(($COLUMN_CHANNEL + $sram_width) / $site_width) * $site_width}]
set column_b_right [expr {$column_b + $sram_width}]
set band_height [expr {($core_height - 6 * $sram_height - 2 * $PAIR_GAP) / 3.0}]
puts [format "floorplan: SRAM columns at x %.2f and %.2f, bands %.1f um high, partition at (%.2f, %.2f)" \
  $column_a $column_b $band_height $frontend_x $frontend_y]
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {gen_background\\?\[(\d+)\\?\]} $name -> index]} {
    set band [expr {$index / 4}]
    set slot [expr {$index % 4}]
  } elseif {[regexp {gen_output\\?\[(\d+)\\?\]} $name -> index]} {
    set band 2
    set slot $index
  } else {
    error "floorplan: SRAM $name has no band"
  }
  set x [expr {$slot < 2 ? $column_a : $column_b}]
  set pair_y [expr {$core_y + $band * (2 * $sram_height + $band_height + $PAIR_GAP)}]
  if {$slot % 2 == 0} {
    set y [expr {$core_y + floor(($pair_y - $core_y) / $row_height) * $row_height}]
    set orientation MX
  } else {
    set y [expr {$core_y + floor(($pair_y + $sram_height + $band_height - $core_y) / $row_height) * $row_height}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  # the band that the macro's pins face
  if {$orientation eq "MX"} {
    set band_bottom($band) [expr {$y + $sram_height}]
  } else {
    set band_top($band) $y
  }
  lappend band_macros($band) [list $inst $x $orientation]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

set strip_right [expr {$column_a - $MACRO_HALO}]
set frontend_top [expr {$frontend_y + $frontend_height}]

# registers at their pads, found through the pads' core-side nets: the ADC
# inputs in the west channel, the DAC outputs in the north channel; in pad
# order, as near their pads as the channel allows, one cell apart
proc sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}
set north_row [expr {$core_y + (round($core_height / $row_height) - 1) * $row_height}]
foreach {side patterns} $PAD_REGISTERS {
  set wanted {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set pad [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pad_box [$pad getBBox]
    foreach pin {p2c c2p} register_pin {D Q} {
      set iterm [$pad findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq $register_pin && [sequential $inst]} {
          set center [expr {$side eq "west" ? ([$pad_box yMin] + [$pad_box yMax]) / 2.0 : ([$pad_box xMin] + [$pad_box xMax]) / 2.0}]
          lappend wanted [list $inst [expr {$center / $dbu}]]
        }
      }
    }
  }
  if {$side eq "west"} {
    set low $frontend_y
    set high [expr {$frontend_top - $row_height}]
    set step $row_height
  } else {
    set low $core_x
    set high [expr {$strip_right - 20.0}]
    set step 20.16
  }

  # one dimension: push right of the previous register, then back left of the next
  set wanted [lsort -real -index 1 $wanted]
  set places {}
  set previous [expr {$low - $step}]
  foreach register $wanted {
    set previous [expr {max([lindex $register 1], $previous + $step, $low)}]
    lappend places $previous
  }
  set next [expr {$high + $step}]
  for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $places $i], $next - $step)}]
    lset places $i $next
  }
  foreach register $wanted place $places {
    set inst [lindex $register 0]
    if {$side eq "west"} {
      set row [expr {int(floor(($place - $core_y) / $row_height))}]
      set x $core_x
      set y [expr {$core_y + $row * $row_height}]
    } else {
      set row [expr {int(round(($north_row - $core_y) / $row_height))}]
      set x [expr {$core_x + floor(($place - $core_x) / $site_width) * $site_width}]
      set y $north_row
    }
    $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  puts "floorplan: [llength $wanted] registers at the $side pads"
}

# units in boxes sized for their cells at GROUP_DENSITY, with the logic that
# feeds only them; the placer keeps all other cells, tree buffers too, out of such
# a box, so each keeps one side of its free area and shrinks the other towards its
# low or high end or its middle
proc place_group {name area keep anchor patterns} {
  global GROUP_DENSITY
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    puts "floorplan: no cells for group $name"
    return {}
  }

  # logic whose every load is in the group joins it
  set queue [dict keys $members]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        set candidate [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $members $candidate] || [sequential $candidate]
            || [[$candidate getMaster] getType] ne "CORE" || [$candidate isFixed] || [$candidate getGroup] ne "NULL"} {
          continue
        }
        set inside 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {$load ne $output && ![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members $candidate 1
          lappend queue $candidate
        }
      }
    }
  }
  set cell_area 0.0
  dict for {inst value} $members {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  lassign $area x1 y1 x2 y2
  set needed [expr {$cell_area / $GROUP_DENSITY}]
  if {$keep eq "width"} {
    set size [expr {min($y2 - $y1, ceil($needed / ($x2 - $x1) / 3.78) * 3.78)}]
    switch $anchor {
      low {set y2 [expr {$y1 + $size}]}
      high {set y1 [expr {$y2 - $size}]}
      middle {set y1 [expr {($y1 + $y2 - $size) / 2}]; set y2 [expr {$y1 + $size}]}
    }
  } else {
    set size [expr {min($x2 - $x1, ceil($needed / ($y2 - $y1) / 0.48) * 0.48)}]
    switch $anchor {
      low {set x2 [expr {$x1 + $size}]}
      high {set x1 [expr {$x2 - $size}]}
      middle {set x1 [expr {($x1 + $x2 - $size) / 2}]; set x2 [expr {$x1 + $size}]}
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  dict for {inst value} $members {
    $group addInst $inst
  }
  puts [format "floorplan: group %s, %d cells, %.0f um2 in (%.1f %.1f) (%.1f %.1f)" \
    $name [dict size $members] $cell_area $x1 $y1 $x2 $y2]
  return [list $x1 $y1 $x2 $y2]
}

# each SRAM's read register and controls along its pins; the unit groups of
# the bands take what lies between these strips, since regions must not overlap
foreach band {0 1 2} {
  set strip_low($band) [expr {$band_bottom($band) + $MACRO_HALO}]
  set strip_high($band) [expr {$band_top($band) - $MACRO_HALO}]
  foreach macro $band_macros($band) {
    lassign $macro inst x orientation
    set area [list $x [expr {$band_bottom($band) + $MACRO_HALO}] [expr {$x + $sram_width}] \
      [expr {$band_top($band) - $MACRO_HALO}]]
    set prefix [string map {\\ {} u_macro {}} [$inst getName]]
    set strip [place_group [string map {. _ [ _ ] _} ${prefix}pins] $area width \
      [expr {$orientation eq "MX" ? "low" : "high"}] [list "[string map {[ \\[ ] \\]} $prefix]*"]]
    if {$orientation eq "MX"} {
      set strip_low($band) [expr {max($strip_low($band), [lindex $strip 3] + $row_height)}]
    } else {
      set strip_high($band) [expr {min($strip_high($band), [lindex $strip 1] - $row_height)}]
    }
  }
}

set areas [dict create sw_block [list $core_x $core_y $strip_right [expr {$frontend_y - $MACRO_HALO}]]]
foreach band {0 1 2} {
  dict set areas band[expr {$band + 1}] [list $column_a $strip_low($band) $column_b_right $strip_high($band)]
}
foreach {unit keep anchor patterns} $UNIT_GROUPS {
  place_group $unit [dict get $areas $unit] $keep $anchor $patterns
}

# the channels beside the columns carry routes between bands, so cells there stay sparse
set column_a_right [expr {$column_a + $sram_width}]
create_blockage -region [list [expr {$frontend_x + $frontend_width}] $frontend_y $column_a $frontend_top] -max_density 30
create_blockage -region [list $column_a_right $core_y $column_b $core_top] -max_density 30
create_blockage -region [list $column_b_right $core_y $core_right $core_top] -max_density 30

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring fed from the supply pads, rails under a TopMetal1 and TopMetal2
# mesh; Metal5 straps stay over the SRAMs, because between the cut rows of the
# bands pdngen finds rails that no core Metal5 strap reaches (PDN-0179).
# The ring's lines are 10 um wide and run the core's length side by side. On
# TopMetal2 (the south and north sides) the kit's recommended rule TM2.bR sets
# their gap: 5 um beside a line wider than 5 um over a run of more than 50 um.
# TopMetal1 (the west and east sides) has no such rule and has 3 um: a wider gap
# there would move the rails' via stacks at the ring, which the placer and the
# router see on Metal1 to Metal5.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
# two via columns a rail: full stacks under each strap would close Metal2 to
# Metal4 across their width in every row, and the channels need those tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $SRAM -halo $MACRO_HALO -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partition: its TopMetal1 straps are its supply pins, joined from TopMetal2
define_pdn_grid -name frontend -macro -cells ecd_frontend -voltage_domains CORE
add_pdn_connect -grid frontend -layers {TopMetal1 TopMetal2}
pdngen
