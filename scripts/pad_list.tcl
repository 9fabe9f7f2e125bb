foreach lef $::env(PAD_LEFS) {
  read_lef $lef
}
read_def $::env(PAD_DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# I/O cells and bond pads; corners and fillers are spacers
set cells {}
set bonds {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    lappend cells $inst
  } elseif {[string match COVER* $type]} {
    lappend bonds $inst
  }
}
if {[llength $cells] == 0 || [llength $cells] != [llength $bonds]} {
  fail "[llength $cells] I/O cells and [llength $bonds] bond pads"
}

# supply domains: the core's nets feed core cells, the ring's feed only pads
proc feeds_core {net} {
  foreach iterm [$net getITerms] {
    if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
      return 1
    }
  }
  return 0
}
set core_nets {}
set ring_nets {}
foreach type {POWER GROUND} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type} continue
    if {[feeds_core $net]} {
      lappend core_nets [$net getName]
    } else {
      lappend ring_nets [$net getName]
    }
  }
}
set core_domain "core [join $core_nets /]"
set ring_domain "I/O [join $ring_nets /]"

# a cell's bond pad is the nearest one, and the bond pad's net names the pad
foreach side {south east north west} {
  set found($side) {}
}
foreach cell $cells {
  lassign [centre $cell] x y
  set bond ""
  foreach candidate $bonds {
    lassign [centre $candidate] bond_x bond_y
    set distance [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$bond eq "" || $distance < $nearest} {
      set bond $candidate
      set nearest $distance
    }
  }
  set net ""
  foreach iterm [$bond getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    fail "bond pad [$bond getName] beside [$cell getName] is on no net"
    continue
  }

  set terms [$net getBTerms]
  set name [expr {[llength $terms] ? [[lindex $terms 0] getName] : [$net getName]}]
  switch [$net getSigType] {
    POWER {
      set direction power
    }
    GROUND {
      set direction ground
    }
    default {
      set direction [string map {INPUT in OUTPUT out INOUT inout} [[lindex $terms 0] getIoType]]
    }
  }
  set domain $ring_domain
  if {[$net getName] in $core_nets} {
    set domain $core_domain
  }

  set side [lindex [lsort -real -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  set along [expr {$side in {south north} ? $x : $y}]
  set instance [string map {\\ {}} [$cell getName]]
  set bond_um [lmap value [centre $bond] {format %.2f [expr {$value / $dbu}]}]
  lappend found($side) [list $along [list $name $direction [[$cell getMaster] getName] $domain $instance {*}$bond_um]]
}

# order on a side runs west to east or south to north; numbers run counter-clockwise
# from the west end of the south side
set number 0
set rows {}
foreach side {south east north west} {
  set sorted($side) [lmap entry [lsort -integer -index 0 $found($side)] {lindex $entry 1}]
  set count [llength $sorted($side)]
  set ring_order [expr {$side in {north west} ? [lreverse $sorted($side)] : $sorted($side)}]
  set index 0
  foreach pad $ring_order {
    incr number
    incr index
    set order [expr {$side in {north west} ? $count - $index + 1 : $index}]
    lappend rows [concat $number $side $order $pad]
  }
}

set csv [open $::env(PAD_CSV) w]
puts $csv "number,side,order,name,direction,cell,domain,instance,bond_x_um,bond_y_um"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

# the document's table under its heading Pad list: a row a side
set doc [open $::env(PAD_DOC)]
set text [split [read $doc] \n]
close $doc
set start [lsearch -exact $text "Pad list"]
if {$start < 0 || ![regexp {^-+$} [lindex $text $start+1]]} {
  fail "$::env(PAD_DOC) has no section Pad list"
  exit 1
}
set header_rows 0
set table {}
for {set line [expr {$start + 2}]} {$line < [llength $text]} {incr line} {
  set current [lindex $text $line]
  if {[regexp {^\s+:header-rows:\s+(\d+)} $current -> header_rows]} continue
  if {[regexp {^\s+\* - (.*)$} $current -> first]} {
    lappend table [list [string trim $first]]
  } elseif {[llength $table] && [regexp {^\s+- (.*)$} $current -> next]} {
    set row [lindex $table end]
    lappend row [string trim $next]
    lset table end $row
  } elseif {[llength $table] && [regexp {^\s+(\S.*)$} $current -> more]} {
    set row [lindex $table end]
    lset row end "[lindex $row end] [string trim $more]"
    lset table end $row
  } elseif {[llength $table] && [string trim $current] ne ""} {
    break
  }
}
set table [lrange $table $header_rows end]
if {![llength $table]} {
  fail "the Pad list of $::env(PAD_DOC) has no table"
  exit 1
}

# single pads and bus ranges such as ``adc_d[0]`` to ``adc_d[6]``
foreach row $table {
  lassign $row side listed
  set names {}
  foreach item [split $listed ,] {
    set item [string trim $item]
    if {[regexp {^``([^`\[]+)\[(\d+)\]`` to ``([^`\[]+)\[(\d+)\]``$} $item -> bus first other last] && $bus eq $other} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[regexp {^``([^`]+)``$} $item -> name]} {
      lappend names $name
    } else {
      fail "document, $side side: can't read '$item'"
    }
  }
  if {$side ni {south east north west}} {
    fail "the document lists an unknown side $side"
  }
  set documented($side) $names
}

foreach side {south east north west} {
  if {![info exists documented($side)]} {
    fail "the document lists no $side side"
    continue
  }
  set laid [lmap pad $sorted($side) {lindex $pad 0}]
  set length [expr {max([llength $laid], [llength $documented($side)])}]
  for {set index 0} {$index < $length} {incr index} {
    set in_layout [lindex $laid $index]
    set in_document [lindex $documented($side) $index]
    if {$in_layout ne $in_document} {
      fail "$side side, pad [expr {$index + 1}]: [expr {$in_layout eq {} ? {none} : $in_layout}] in the layout,\
        [expr {$in_document eq {} ? {none} : $in_document}] in the document"
    }
  }
}

if {$failures} {
  puts "pad list: $failures differences from the document"
  exit 1
}
puts "pad list: [llength $rows] pads, every side as the document lists it"
