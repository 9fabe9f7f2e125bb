# Datapath reset distribution: a buffer tree built for the net after global
# placement, ahead of repair. The release stage sits beside the partition's
# reset pin, which hangs on the tree's root net; the top's reset pins are split
# by place into clusters of RESET_LEAF_SIZE under leaf buffers, and those into
# groups of RESET_FANOUT under each buffer above them. The tree's nets are kept
# from repair, which would otherwise chain single buffers along them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc reset_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {iterm x y} into up to count parts along the longer side, halving each time
proc reset_split {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] \
                 [reset_split [lrange $sorted $half end] [expr {$count / 2}]]]
}

# one buffer at the loads' centre driving them; returns its input as a load of the level above
proc reset_buffer {loads master} {
  global block reset_buffers reset_nets
  set index [llength $reset_buffers]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_tree_$index]
  set net [odb::dbNet_create $block reset_tree_net_$index]
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  lappend reset_buffers $inst
  lappend reset_nets $net
  return [list [$inst findITerm A] $x $y]
}

proc reset_tree {loads level} {
  global RESET_LEAF_SIZE RESET_FANOUT RESET_BUFFERS reset_depth
  set reset_depth [expr {max($reset_depth, $level + 1)}]
  set master [lindex $RESET_BUFFERS [expr {min($level, [llength $RESET_BUFFERS] - 1)}]]
  if {[llength $loads] <= $RESET_LEAF_SIZE} {
    return [reset_buffer $loads $master]
  }
  set parts [reset_split $loads [expr {[llength $loads] <= $RESET_LEAF_SIZE * $RESET_FANOUT ?
    int(pow(2, ceil(log(ceil([llength $loads] / double($RESET_LEAF_SIZE))) / log(2)))) : $RESET_FANOUT}]]
  set children {}
  foreach part $parts {
    if {[llength $part] > 0} {
      lappend children [reset_tree $part [expr {$level + 1}]]
    }
  }
  return [reset_buffer $children $master]
}

# source: the release register and the test bypass behind it, beside the
# partition's pin, which a root buffer drives together with the tree
set source [$block findInst $RESET_SOURCE]
set root_net [[$source findITerm X] getNet]

# the reset pins, behind any buffers that placement put on the net, which go
set partition_pins {}
set loads {}
set front [list $root_net]
set removed 0
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend partition_pins $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      lappend front $net
      break
    } else {
      lappend loads [list $iterm {*}[reset_center $iterm]]
    }
  }
}
set loads [lsort -unique -index 0 $loads]
set partition_pins [lsort -unique $partition_pins]
if {[llength $partition_pins] == 1} {
  set pin [lindex $partition_pins 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[[$pin getInst] getBBox] yMin] - round(($MACRO_HALO + 2 * 3.78) * $dbu)}]
  $source setLocation $x $y
  foreach name $RESET_SOURCE_CELLS {
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - round(6.0 * $dbu)}] $y
  }
}

set reset_buffers {}
set reset_nets {}
set reset_depth 0
set top [reset_tree $loads 1]
set root [reset_buffer [concat [list $top] [lmap pin $partition_pins {list $pin {*}[reset_center $pin]}]] \
  [lindex $RESET_BUFFERS 0]]
[lindex $root 0] connect $root_net
if {[llength $partition_pins] == 1} {
  [lindex $reset_buffers end] setLocation [expr {$x + round(12.0 * $dbu)}] $y
}
set_dont_touch [get_nets [lmap net [concat $root_net $reset_nets] {$net getName}]]
puts [format "reset tree: %d reset pins and %d partition pin under %d buffers, %d levels; %d buffers of placement removed" \
  [llength $loads] [llength $partition_pins] [llength $reset_buffers] $reset_depth $removed]

# supplies of the new buffers
global_connect
