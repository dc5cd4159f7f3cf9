source $::env(FLOW_VARS)
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# CELL BOXES
# Cells are coloured by the unit of their name, with an index such as u_receiver2 counted as its unit.
# Logic that synthesis left unnamed stays grey.
proc box_line {kind box} {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
set boxes [open $::env(RESULTS_DIR)/3_place_boxes.txt w]
puts $boxes [box_line die [$block getDieArea]]
foreach obstruction [$block getObstructions] {
  puts $boxes [box_line keepout [$obstruction getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "hpu_slice"} {
    set kind slice
  } elseif {[$master isBlock]} {
    set kind line_buffer
  } else {
    regsub {[0-9]+$} [lindex [split [string map {\\ {}} [$inst getName]] .] 0] {} kind
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  # Pins are drawn 3 um larger on every side, so that they show at this scale.
  set box [$port getBBox]
  puts $boxes [format "pin %.3f %.3f %.3f %.3f" [expr {[ord::dbu_to_microns [$box xMin]] - 3}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - 3}] [expr {[ord::dbu_to_microns [$box xMax]] + 3}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + 3}]]
}
close $boxes
exec $::env(PYTHON_EXE) flow/hpu_top/picture.py $::env(RESULTS_DIR)/3_place_boxes.txt \
  $::env(RESULTS_DIR)/3_place.png 1000
