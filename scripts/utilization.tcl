# Region density against the plan's starting bound. The bound is read on the placed database, where it
# leaves room for the clock and reset trees, hold cells and repair (Balaka-HPU floorplan, Utilisation). On a
# routed database (UTIL_JUDGE=0) each region's density is a figure reported beside the bound, not judged;
# the count of placed cells and of cells outside every region is judged on both.
set ceiling 65.0
set misses 0
if {![info exists ::env(UTIL_JUDGE)] || $::env(UTIL_JUDGE) ni {0 1}} {
  puts "ERROR: UTIL_JUDGE must be 1 (placed database, judged) or 0 (routed database, reported)"
  exit 2
}
set judge $::env(UTIL_JUDGE)

proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {MISS}}] $text"
  if {!$ok} {
    incr ::misses
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc rectangle {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rectangle [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  return [expr {$x1 > $x0 && $y1 > $y0 ? [list $x0 $y0 $x1 $y1] : {}}]
}

proc area {box} {
  if {$box eq ""} {
    return 0.0
  }
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc value_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Room for cells in a box: its rows, less the hard placement blockages on them.
proc room {box} {
  set total 0.0
  foreach row $::rows {
    set part [overlap $row $box]
    if {$part eq ""} continue
    set total [expr {$total + [area $part]}]
    foreach blockage $::blockages {
      set total [expr {$total - [area [overlap $part $blockage]]}]
    }
  }
  return $total
}

proc utilization {} {
  if {![info exists ::env(UTIL_DB)]} {
    error "UTIL_DB is not set"
  }
  if {![file exists $::env(UTIL_DB)]} {
    error "no database $::env(UTIL_DB) yet"
  }
  read_db $::env(UTIL_DB)
  set block [ord::get_db_block]
  set design [$block getName]
  lassign [rectangle [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  puts "utilization by region, $design, $::env(UTIL_DB), [expr {$::judge ? {judged against the starting bound} : {reported, not judged}}]"

  set ::rows {}
  foreach row [$block getRows] {
    lappend ::rows [box_of $row]
  }
  set ::blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend ::blockages [box_of $blockage]
    }
  }
  if {[llength $::rows] == 0} {
    error "$::env(UTIL_DB) has no rows"
  }

  # CELLS
  # Filler is left out, so that a routed database reads like a placed one.
  set cells {}
  set macros {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [list [$inst getName] [$master getName] [box_of $inst]]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
  }
  result [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] placed cells, $unplaced not placed"

  # REGIONS
  # Each cell counts in the first region that holds its centre. A region without room must hold no cells.
  set regions {}
  if {$design eq "hpu_slice"} {
    set banks {}
    foreach macro $macros {
      if {[string match RM_IHPSG13_2P_* [lindex $macro 1]]} {
        lappend banks [lindex $macro 2]
      }
    }
    if {[llength $banks] != 4} {
      error "[llength $banks] banks found, 4 expected"
    }
    set banks [lsort -real -index 1 $banks]
    set bank_x [lindex [lsort -real -index 0 $banks] 0 0]
    set edges {}
    foreach bank $banks {
      lappend edges [lindex $bank 1] [lindex $bank 3]
    }
    lappend regions "logic strip" [list $core_x0 $core_y0 $bank_x $core_y1] \
      "south margin" [list $bank_x $core_y0 $core_x1 [lindex $edges 0]] \
      "lane 0 channel" [list $bank_x [lindex $edges 1] $core_x1 [lindex $edges 2]] \
      "gap between pairs" [list $bank_x [lindex $edges 3] $core_x1 [lindex $edges 4]] \
      "lane 1 channel" [list $bank_x [lindex $edges 5] $core_x1 [lindex $edges 6]] \
      "north margin" [list $bank_x [lindex $edges 7] $core_x1 $core_y1] \
      "beside the banks" [list [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]] $core_y0 $core_x1 $core_y1]
  } elseif {$design eq "hpu_top"} {
    set slices {}
    foreach macro $macros {
      if {[lindex $macro 1] eq "hpu_slice"} {
        lappend slices [lindex $macro 2]
      }
    }
    if {[llength $slices] != 4} {
      error "[llength $slices] slices found, 4 expected"
    }
    set slices [lsort -real -index 0 $slices]
    set slice_bottom [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 1}]]
    set slice_top [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 3}]]
    foreach region [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getRegions]] {
      foreach boundary [$region getBoundaries] {
        lappend regions "region [$region getName]" [rectangle $boundary]
      }
    }
    for {set index 0} {$index < 3} {incr index} {
      lappend regions "channel $index to [expr {$index + 1}]" [list [lindex $slices $index 2] $slice_bottom \
        [lindex $slices [expr {$index + 1}] 0] $slice_top]
    }
    # The fences are lifted after placement, so the strip is judged in four columns, one over each slice.
    for {set index 0} {$index < 4} {incr index} {
      set x0 [expr {$index == 0 ? $core_x0 : ([lindex $slices [expr {$index - 1}] 2] + [lindex $slices $index 0]) / 2}]
      set x1 [expr {$index == 3 ? $core_x1 : ([lindex $slices $index 2] + [lindex $slices [expr {$index + 1}] 0]) / 2}]
      lappend regions "strip over slice $index" [list $x0 $slice_top $x1 $core_y1]
    }
    lappend regions "south margin" [list $core_x0 $core_y0 $core_x1 $slice_bottom] \
      "west margin" [list $core_x0 $slice_bottom [lindex $slices 0 0] $slice_top] \
      "east margin" [list [lindex $slices 3 2] $slice_bottom $core_x1 $slice_top]
  } else {
    error "no regions are defined for $design"
  }

  set counted [dict create]
  set outside 0
  foreach cell $cells {
    lassign $cell x y cell_area
    set found 0
    foreach {name box} $regions {
      if {[inside $x $y $box]} {
        lassign [value_or $counted $name {0 0.0}] count sum
        dict set counted $name [list [incr count] [expr {$sum + $cell_area}]]
        set found 1
        break
      }
    }
    if {!$found} {
      if {$outside < 5} {
        puts "    outside: [format {%.1f %.1f} $x $y]"
      }
      incr outside
    }
  }
  result [expr {$outside == 0}] "$outside cells outside every region"

  set earlier {}
  set cell_total 0.0
  set room_total 0.0
  foreach {name box} $regions {
    set free [room $box]
    foreach previous $earlier {
      set shared [overlap $previous $box]
      if {$shared ne ""} {
        set free [expr {$free - [room $shared]}]
      }
    }
    lappend earlier $box
    lassign [value_or $counted $name {0 0.0}] count cell_area
    set cell_total [expr {$cell_total + $cell_area}]
    set room_total [expr {$room_total + $free}]
    if {$free < 1.0} {
      result [expr {$count == 0}] [format "%-20s no room, %d cells" $name $count]
      continue
    }
    set density [expr {100.0 * $cell_area / $free}]
    set text [format "%-20s %5.1f%% of %9.0f um2, %6d cells (starting bound %.0f%%)" $name $density $free $count \
      $::ceiling]
    if {$::judge} {
      result [expr {$density <= $::ceiling}] $text
    } else {
      puts "FIGURE $text"
    }
  }
  if {$room_total <= 0} {
    error "no room for cells in any region"
  }
  puts [format "whole level: %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" \
    [expr {100.0 * $cell_total / $room_total}] $cell_total $room_total]
}

if {[catch utilization message]} {
  puts "ERROR: $message"
  exit 2
}
puts "utilization: $misses misses"
exit [expr {$misses > 0}]
