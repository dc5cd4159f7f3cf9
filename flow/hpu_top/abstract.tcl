# SLICE VIEWS
# Each session loads one corner, because with several corners loaded every timing view gets the slow
# corner's clock-to-output. The slow session also writes the abstract LEF.
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set bank_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$kit_corner.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$bank_corner.lib
read_db $::env(SLICE_DATABASE)

# A routed slice comes with its extracted parasitics and a built tree, so its views carry the tree's
# insertion, which the top's own tree is balanced against.
set spef [file rootname $::env(SLICE_DATABASE)]_$corner.spef
if {![file exists $spef]} {
  set spef [file rootname $::env(SLICE_DATABASE)].spef
}
set routed [file exists $spef]
set ::clock_tree_built $routed

# The slice's own constraints are read without their input drivers, because write_timing_model would
# count the driving cell of the clock port into every arc and so hide hold at the top.
set source [open $::env(SLICE_SDC)]
set constraints [read $source]
close $source
file mkdir $views
set view_sdc $views/hpu_slice_views.sdc
set target [open $view_sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $target
read_sdc $view_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpu_slice_$corner -cell_name hpu_slice $views/hpu_slice_$corner.lib

# TopMetal1 carries only the slice's upright supply straps, so its obstruction covers the straps alone and the
# top keeps the tracks between them. Every other layer the slice uses stays blocked over the whole slice. A
# signal of the slice on TopMetal1 or above stops the view, since its obstruction would then be too small.
if {$corner eq "slow"} {
  set lef $views/hpu_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set def [file rootname $::env(SLICE_DATABASE)].def
  if {![file exists $def]} {
    error "no $def to check the slice's signal layers"
  }
  set source [open $def]
  set in_nets 0
  while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { break }
    if {$in_nets && [regexp {TopMetal|TopVia} $line]} {
      error "slice signal on $line"
    }
  }
  close $source

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no TopMetal1 straps in the slice"
  }
  set source [open $lef]
  set text [read $source]
  close $source
  set start [string first "\n  OBS\n" $text]
  set obstruction [string range $text $start end]
  set pattern {(\n *LAYER TopMetal1 ;\n)( *RECT [^\n]*\n)+}
  if {$start < 0 || [regsub $pattern $obstruction "\\1[join $straps \n]\n" obstruction] != 1} {
    error "no TopMetal1 obstruction in $lef"
  }
  set target [open $lef w]
  puts -nonewline $target "[string range $text 0 [expr {$start - 1}]]$obstruction"
  close $target
  puts "TopMetal1 obstruction: [llength $straps] straps"
}

# CLOCK INSERTION
# The top balances its own registers against the slice's registers, so the views come with the slice's
# core_clk insertion from its clock pin.
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
}
set insertion [open $views/hpu_slice_insertion_$corner.txt w]
puts $insertion [format "%.3f %.3f %.3f" [tcl::mathfunc::min {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
close $insertion
