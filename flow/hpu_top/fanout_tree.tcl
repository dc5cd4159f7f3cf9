# BALANCED FANOUT TREES
# Sinks are split in halves across the longer side of their spread until groups of TREE_FANOUT remain, each
# group gets a buffer at its centre, and the buffers are grouped again the same way, so that every sink sits
# the same number of stages from the root.
proc buffer_tree_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[buffer_tree_below $below]
      }
    }
  }
  return $found
}

proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set first [expr {int(ceil([llength $items] * double($groups / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

proc build_fanout_tree {root prefix master type} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  while {[llength $items] > $::env(TREE_FANOUT)} {
    set next {}
    set index 0
    foreach group [split_groups $items $::env(TREE_FANOUT)] {
      set xs {}
      set ys {}
      foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
      }
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType $type
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $root
    }
  }
  puts "tree $prefix: $level levels under [$root getName]"
}

