# LEGAL SITES FOR ECO CELLS
# An ECO that creates a cell at a neighbour's location leaves the legaliser to find it a site while every
# unchanged cell is locked. Where the neighbourhood is full, the legaliser failed (DPL-0036 on a constructed
# case) or left the new cell over a locked one (DPL-0033, run slice-u1, the top's third ECO round). A new
# cell is therefore put on the nearest free site of a row before legalisation, so that the legaliser finds it
# legal and leaves it. Fillers must be removed first, since they fill every free site.
#
# place_legally INST X Y puts INST, a single-row cell, on the free run of sites nearest to (X, Y) in database
# units, within ECO_SITE_SEARCH_ROWS rows above and below, and stops the stage if there is none.

proc legal_site_obstacles {block x0 y0 x1 y1 skip} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst eq $skip} continue
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} continue
    set box [$inst getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set bx0 [expr {$bx0 - [$halo xMin]}]
        set by0 [expr {$by0 - [$halo yMin]}]
        set bx1 [expr {$bx1 + [$halo xMax]}]
        set by1 [expr {$by1 + [$halo yMax]}]
      }
    }
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    lappend boxes [list $bx0 $by0 $bx1 $by1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc place_legally {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set rows_each_way $::env(ECO_SITE_SEARCH_ROWS)
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {$rows_each_way * $row_height}]
  set x0 [expr {$x - $reach}]
  set x1 [expr {$x + $reach + $width}]
  set y0 [expr {$y - $reach}]
  set y1 [expr {$y + $reach + $row_height}]
  set boxes [legal_site_obstacles $block $x0 $y0 $x1 $y1 $inst]
  set best {}
  foreach row [$block getRows] {
    set site [$row getSite]
    if {[$site getName] ne [[$master getSite] getName]} continue
    lassign [$row getOrigin] row_x row_y
    if {$row_y < $y0 || $row_y > $y1} continue
    set site_width [$site getWidth]
    set sites [$row getSiteCount]
    set span [expr {int(ceil(double($width) / $site_width))}]
    set row_top [expr {$row_y + [$site getHeight]}]
    # Occupied site intervals of this row, then the free runs between them.
    set taken {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $row_y || $by0 >= $row_top} continue
      set first [expr {max(0, int(floor(double($bx0 - $row_x) / $site_width)))}]
      set last [expr {min($sites, int(ceil(double($bx1 - $row_x) / $site_width)))}]
      if {$last > $first} {
        lappend taken [list $first $last]
      }
    }
    set free_from 0
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $sites $sites]]] {
      lassign $interval first last
      if {$first - $free_from >= $span} {
        # The site in this run nearest to x.
        set want [expr {int(round(double($x - $row_x) / $site_width))}]
        set at [expr {min(max($want, $free_from), $first - $span)}]
        set at_x [expr {$row_x + $at * $site_width}]
        set cost [expr {abs($at_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $at_x $row_y [$row getOrient]]
        }
      }
      set free_from [expr {max($free_from, $last)}]
    }
  }
  if {$best eq ""} {
    error "place_legally: no free site for [$inst getName] within $rows_each_way rows of ($x, $y)"
  }
  lassign $best cost at_x at_y orient
  $inst setOrient $orient
  $inst setLocation $at_x $at_y
  $inst setPlacementStatus PLACED
  return $cost
}
