# HAND-OFF VIEWS
# The views that chip integration reads, written from the final database. Each session loads one corner
# (HANDOFF_CORNER) and one mode (HANDOFF_MODE), because with several corners loaded every timing view gets the
# slow corner's clock-to-output, and a session cannot drop an SDC once read. The func session of the slow
# corner also writes the abstract LEF, the netlist and the func constraints; the shift session writes the shift
# constraints only, and the netlist session the slice's netlist.
source $::env(FLOW_VARS)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DATABASE)
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
if {$corner ni $::env(CORNERS) || $::env(HANDOFF_MODE) ni {func shift netlist}} {
  error "unknown corner $corner or mode $::env(HANDOFF_MODE)"
}
file mkdir $out

# SUPPLY PINS
# write_timing_model gives the block's supply ports as plain input pins, which a chip-level tool would take
# for signal inputs left open. They become pg_pins on the corner's voltage map. Any other form stops the view.
proc supply_pins {lib} {
  set source [open $lib]
  set text [read $source]
  close $source
  if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "no nom_voltage in $lib"
  }
  foreach {pin type voltage_name} {VDD primary_power VDD VSS primary_ground VSS} {
    set plain "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set first [string first $plain $text]
    if {$first < 0 || $first != [string last $plain $text]} {
      error "$lib: pin $pin is not the one plain input that write_timing_model writes"
    }
    set text [string map [list $plain "    pg_pin(\"$pin\") {\n      voltage_name : $voltage_name;\n      pg_type : $type;\n    }\n"] $text]
  }
  set text [regsub {\n  nom_voltage\s*:\s*[0-9.]+;\n} $text \
    "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
  set target [open $lib w]
  puts -nonewline $target $text
  close $target
}
# The netlist session writes the netlist of a hardened part (the slice), which the block's netlist instantiates.
if {$::env(HANDOFF_MODE) eq "netlist"} {
  read_db $database
  set name [[ord::get_db_block] getName]
  write_verilog $out/$name.v
  puts "hand-off netlist of $name in $out"
  # The slice's own views, which the block's SDC was written against with each slice as a cell: the top's flow
  # wrote them from the slice's final database, one corner a session.
  foreach view {hpu_slice_slow.lib hpu_slice_fast.lib hpu_slice.lef} {
    file copy -force $::env(HANDOFF_SLICE_VIEWS)/$view $out/$view
  }
  supply_pins $out/hpu_slice_slow.lib
  supply_pins $out/hpu_slice_fast.lib
  exit 0
}

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Every signal net must have its extracted parasitics, so the database must be routed and the corner's SPEF
# must be the one that the ECO extracted from it.
set spef [file rootname $database]_$corner.spef
if {![file exists $spef]} {
  error "no $spef"
}

# CONSTRAINTS
# A mode's SDC is read as sign-off reads it (SIGNOFF_MODE set, so the test inputs are held by case analysis),
# with the tree built. The written copy has every name and delay resolved, and no longer needs the
# project's Tcl or the sign-off helpers that the source SDC calls.
proc read_mode {mode corner} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set sdc [dict get {func constraints/hpu_top.sdc shift constraints/hpu_top_shift.sdc} $mode]
  set source [open [file join $::project_root $sdc]]
  set constraints [read $source]
  close $source
  # write_timing_model counts the driving cell of the clock ports into every arc, which would hide hold at
  # the chip's level, so the timing view is written without the input drivers, as the slice's view is.
  set copy $::out/hpu_top_${mode}_read_$corner.sdc
  set target [open $copy w]
  puts $target [regsub -all -line {^set_driving_cell .*$} $constraints {# input drivers left to the chip}]
  close $target
  set here [pwd]
  cd $::project_root
  read_sdc $copy
  cd $here
  file delete $copy
}

# The shift session writes the shift constraints alone, since a session cannot drop an SDC once read.
if {$::env(HANDOFF_MODE) eq "shift"} {
  read_mode shift $corner
  read_spef $spef
  write_sdc -no_timestamp $out/hpu_top_shift.sdc
  puts "hand-off constraints of shift in $out"
  exit 0
}

read_mode func $corner
read_spef $spef
# FUSE-BANK KEEP-OUT
# The floorplan puts an obstruction on every routing layer over the keep-out, and the abstract then covers the
# whole outline on every layer. The keep-out belongs to the fuse bank, so the written LEF leaves it open: each
# layer's obstruction becomes the outline less the keep-out's square. Anything else in the OBS section, or a
# pin shape in the square, stops the view.
proc lef_keepout {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  if {[llength $boxes] != 1} {
    error "expected the keep-out as the one obstruction box, found [llength $boxes]"
  }
  set die [$block getDieArea]
  lassign [lindex $boxes 0] x0 y0 x1 y1
  if {$x1 != [$die xMax] || $y1 != [$die yMax] || [$die xMin] != 0 || [$die yMin] != 0} {
    error "the obstruction is not at the outline's north-east corner"
  }
  foreach {name value} [list width [$die xMax] height [$die yMax] left $x0 low $y0] {
    set $name [expr {double($value) / $dbu}]
  }

  set source [open $lef]
  set text [read $source]
  close $source
  set start [string first "\n  OBS\n" $text]
  set stop [string first "\n  END\nEND hpu_top" $text]
  if {$start < 0 || $stop < $start} {
    error "no OBS section in $lef"
  }
  foreach line [split [string range $text 0 $start] \n] {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> a b c d]
        && $c > $left && $d > $low} {
      error "pin shape in the keep-out: $line"
    }
  }
  set obstruction {}
  set layers 0
  foreach line [split [string range $text [expr {$start + 7}] $stop] \n] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      incr layers
      lappend obstruction "    LAYER $layer ;"
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> a b c d]} {
      if {$a != 0 || $b != 0 || abs($c - $width) > 0.001 || abs($d - $height) > 0.001} {
        error "an obstruction other than the outline: $line"
      }
      lappend obstruction "     RECT  0 0 $width $low ;" "     RECT  0 $low $left $height ;"
    } elseif {[string trim $line] ne ""} {
      error "unparsed OBS line: $line"
    }
  }
  if {$layers == 0} {
    error "no layer in the OBS section of $lef"
  }
  set target [open $lef w]
  puts -nonewline $target "[string range $text 0 $start]  OBS\n[join $obstruction \n][string range $text $stop end]"
  close $target
  puts "LEF obstructions: $layers layers, keep-out from x $left, y $low left open"
}

if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/hpu_top_func.sdc
  write_abstract_lef -bloat_occupied_layers $out/hpu_top.lef
  lef_keepout $out/hpu_top.lef
  write_verilog $out/hpu_top.v
}
# The view's arcs count from the block's clock pins, so the clocks' source latency is left to the chip.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpu_top_$corner -cell_name hpu_top $out/hpu_top_$corner.lib

supply_pins $out/hpu_top_$corner.lib
puts "hand-off views of $database at the $corner corner in $out"
