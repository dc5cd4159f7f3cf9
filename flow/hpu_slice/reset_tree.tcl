source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
set ::clock_tree_built 1
load_stage $::env(SLICE_BUILD)/7_1_cts.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

# OLD TREES
# Placement's repair_design buffered each reset net into chains of sg13g2_buf_1 up to ten deep. They are
# taken out, and every pin that they drove goes back onto the root net.
set roots {}
foreach source $::env(RESET_SOURCES) {
  set root [reset_root $source]
  lassign [reset_tree $root] buffers sinks others
  foreach iterm [concat $sinks $others] {
    $iterm disconnect
    $iterm connect $root
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "$source: root [$root getName], [llength $sinks] sinks, [llength $others] other pins, [llength $buffers] buffers removed"
  dict set roots $source $root
}

# NEW TREES
# Sinks are split in halves along the longer side of their bounding box, the same number of times on every
# branch, until no group has more than RESET_TREE_FANOUT pins. A buffer sits at the centre of each group
# on every third level of the splits, so each one drives up to eight others and every RESET_B pin is the
# same number of buffers from the root. The root buffer sits at the source and drives the trunk.
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc split_group {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc place_buffer {name master location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  return $buffer
}

# Builds the buffer of one group at a depth of the splits, and below it the groups of the next level.
proc build_group {name points depth levels} {
  set leaf [expr {$depth == [lindex $levels end]}]
  set master [expr {$leaf ? $::env(RESET_TREE_LEAF) : $::env(RESET_TREE_BRANCH)}]
  set buffer [place_buffer $name $master [centre $points]]
  set loads {}
  if {$leaf} {
    foreach point $points {
      lappend loads [lindex $point 0]
    }
  } else {
    set next [lindex $levels [expr {[lsearch $levels $depth] + 1}]]
    set groups [list $points]
    for {set level $depth} {$level < $next} {incr level} {
      set split {}
      foreach group $groups {
        if {[llength $group] > 1} {
          lappend split {*}[split_group $group]
        } else {
          lappend split $group
        }
      }
      set groups $split
    }
    set index 0
    foreach group $groups {
      lappend loads [[build_group "${name}_[incr index]" $group $next $levels] findITerm A]
    }
  }
  set net [[$buffer findITerm X] getNet]
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $buffer
}

dict for {source root} $roots {
  lassign [reset_tree $root] buffers sinks
  set points {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set splits [expr {max(1, int(ceil(log([llength $points] / double($::env(RESET_TREE_FANOUT))) / log(2))))}]
  set levels {}
  for {set depth $splits} {$depth > 0} {incr depth -3} {
    set levels [linsert $levels 0 $depth]
  }
  set levels [linsert $levels 0 0]

  set name "reset_tree_[string map {. _} $source]"
  set top [build_group $name $points 0 $levels]
  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set trunk [place_buffer "${name}_root" $::env(RESET_TREE_ROOT) [$driver getLocation]]
  [$top findITerm A] connect [[$trunk findITerm X] getNet]
  [$trunk findITerm A] connect $root
  lassign [reset_tree $root] buffers sinks
  puts "$source: [llength $sinks] sinks, [llength $buffers] buffers, buffers at split depths $levels"
}

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# The trees are marked dont_touch only now, since global_connect cannot tie a dont_touch cell's supplies.
foreach root [dict values $roots] {
  foreach buffer [lindex [reset_tree $root] 0] {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
}

# REPORTS
# Release is timed for recovery at the slow corner and removal at the fast corner, from the distribution
# register's clock edge.
estimate_parasitics -placement
utl::teeFileBegin $reports/7_2_reset_tree.rpt
reset_report
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/7_2_reset.odb
