source flow/scripts/load.tcl
source flow/hpu_top/fanout_tree.tcl
load_stage $::env(RESULTS_DIR)/3_place.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffer NAME of MASTER at X Y (um), driving a new net NAME_out from INPUT_NET. A net may not share its
# buffer's name, because the netlist readers refuse a cell and a wire of one name.
proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# SLICE INSERTION
# make top-abstract measures the slice's own core_clk insertion from its clock pin to its registers.
set source [open $::env(SLICE_VIEWS)/hpu_slice_insertion_slow.txt]
lassign [read $source] slice_low slice_mean slice_high
close $source
puts [format "slice insertion, slow: %.3f to %.3f ns, mean %.3f ns" $slice_low $slice_high $slice_mean]

# CLOCK SINKS
# core_clk reaches the top's registers, the line buffers and the four stop gates. The gates and the line
# buffers leave the net here: the gates get a trunk of their own, and the buffers join the register tree
# once it is built. Everything else stays on core_clk and moves to the register tree's root.
set core_net [[$block findBTerm core_clk] getNet]
set gates {}
set line_buffer_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    if {![regexp {u_control(\d)\.} [$inst getName] -> slice]} {
      error "clock gate [$inst getName] belongs to no slice"
    }
    dict set gates $slice $inst
    $iterm disconnect
  } elseif {$master eq $::env(LINE_BUFFER)} {
    lappend line_buffer_pins $iterm
    $iterm disconnect
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "expected one stop gate for each slice, found [dict keys $gates]"
}

# STOP GATES
# Each gate sits just above its slice's clock pin, so that it drives the pin over a few microns.
set row_height 3.78
foreach slice {0 1 2 3} {
  set gate [dict get $gates $slice]
  set slice_inst [$block findInst u_slice$slice]
  set pin_box [[$slice_inst findITerm core_clk] getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {ceil([microns [$pin_box yMax]] / $row_height) * $row_height + $row_height}]
  $gate setLocation [dbu [expr {$x - [microns [[$gate getMaster] getWidth]] / 2}]] [dbu $y]
  $gate setPlacementStatus PLACED
}

# RESET TREES
# Each reset synchroniser's output reaches every flop of its domain. The placement's buffers on it go, and a
# balanced tree like a clock tree takes their place.
# The core_clk domain's tree starts after its synchroniser's test bypass, which synthesis builds from a few
# gates. The ring node's flops take rst_n
# itself, so that pin's net, after its input buffer, gets a tree too.
set reset_roots {}
foreach inst [$block getInsts] {
  if {![string match "u_core_reset.distribution*" [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isSequential] && ![string match sg13g2_buf_* [$master getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  dict set reset_roots core_reset $net
}
set port_net [[$block findBTerm rst_n] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
    dict set reset_roots chip_reset [[[$iterm getInst] findITerm X] getNet]
  }
}
if {[lsort [dict keys $reset_roots]] ne {chip_reset core_reset}} {
  error "reset roots found: [dict keys $reset_roots]"
}
dict for {name root} $reset_roots {
  set old [buffer_tree_below $root]
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  build_fanout_tree $root ${name}_tree $::env(RESET_BUFFER) RESET
}
detailed_placement

# TRUNK
# Each gate gets its own chain of repeaters from the core_clk pin, down through the gap between the line
# buffers to the trunk's height and along the strip to the gate. Every chain has the same number of stages,
# spaced evenly along its path, so that the near gates differ from the far ones only by their wire.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMin]]
set trunk_y $::env(CLOCK_TRUNK_Y)
set stages $::env(CLOCK_TRUNK_STAGES)
set trunk_nets {}
foreach slice {0 1 2 3} {
  set gate [dict get $gates $slice]
  set gate_box [$gate getBBox]
  set gate_x [microns [$gate_box xMin]]
  set gate_y [microns [$gate_box yMax]]
  set down [expr {$pin_y - $trunk_y}]
  set across [expr {abs($gate_x - $pin_x)}]
  set length [expr {$down + $across + ($trunk_y - $gate_y)}]
  set net $core_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $down} {
      set x $pin_x
      set y [expr {$pin_y - $distance}]
    } elseif {$distance <= $down + $across} {
      set x [expr {$pin_x + ($gate_x > $pin_x ? 1 : -1) * ($distance - $down)}]
      set y $trunk_y
    } else {
      set x $gate_x
      set y [expr {$trunk_y - ($distance - $down - $across)}]
    }
    set y [expr {min($y, $pin_y - 10.0)}]
    set net [add_buffer $::env(CLOCK_TRUNK_BUFFER) core_clk_trunk${slice}_$stage $net $x $y]
  }
  [$gate findITerm CLK] connect $net
  dict set trunk_nets $slice $net
}

# REGISTER TREE ROOT
# The registers hang from their own root next to the pin. Any delay that balancing needs goes in front of it.
set register_root [add_buffer $::env(CTS_ROOT_BUF) core_clk_registers $core_net $pin_x [expr {$pin_y - 10.0}]]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match core_clk_trunk* [$inst getName]] || [$inst getName] eq "core_clk_registers"} continue
  $iterm disconnect
  $iterm connect $register_root
}
detailed_placement

# TREES
# The register tree and the ring_clk trees are built below their roots only, so the trunk stays as placed.
# A net behind a clock gate gets a tree only when it is listed, so the ring clock gate's output is listed too.
set tree_nets [list [$register_root getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in [dict values $gates]} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "tree nets: $tree_nets"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tree_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's own registers: the timer also lists the macros' clock pins, which are reported apart.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [list hpu_slice $::env(LINE_BUFFER)]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_arrivals {} {
  set arrivals {}
  foreach pin [top_register_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# CHAINS OF PADS
# A chain of COUNT buffers named PREFIX_n from SOURCE to PIN, built afresh each time, stacked upwards from
# X Y (um) a row apart.
proc build_chain {pin source prefix count x y} {
  global row_height
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [add_buffer $::env(CLOCK_PAD_BUFFER) ${prefix}_$stage $net $x [expr {$y + $row_height * $stage}]]
  }
  $pin connect $net
}

# TRUNK BALANCE
# The gates arrive apart by the length of their chains. Each early chain gets pads in front of its gate
# until it is within half a pad of the latest. The first pass takes CLOCK_PAD_DELAY a pad, the second the
# delay that the first measured.
proc gate_arrivals {} {
  global gates
  set arrivals {}
  foreach slice {0 1 2 3} {
    dict set arrivals $slice [arrival "[[dict get $gates $slice] getName]/CLK"]
  }
  return $arrivals
}

set pads {0 0 1 0 2 0 3 0}
set pad_delay $::env(CLOCK_PAD_DELAY)
foreach pass {first second} {
  set arrivals [gate_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set measured {}
  foreach slice {0 1 2 3} {
    set count [expr {max(0, [dict get $pads $slice] + int(round(($latest - [dict get $arrivals $slice]) / $pad_delay)))}]
    set gate [dict get $gates $slice]
    lassign [$gate getLocation] x y
    build_chain [$gate findITerm CLK] [dict get $trunk_nets $slice] core_clk_pad$slice $count [microns $x] \
      [expr {[microns $y] + 2 * $row_height}]
    dict set pads $slice $count
    puts [format "%s pass, gate %d: CLK at %.3f ns, %d pads" $pass $slice [dict get $arrivals $slice] $count]
  }
  detailed_placement
  estimate_parasitics -placement
  set after [gate_arrivals]
  set added 0
  set moved 0.0
  foreach slice {0 1 2 3} {
    if {[dict get $pads $slice] > 0} {
      set added [expr {$added + [dict get $pads $slice]}]
      set moved [expr {$moved + [dict get $after $slice] - [dict get $arrivals $slice]}]
    }
  }
  if {$pass eq "first" && $added > 0 && $moved > 0} {
    set pad_delay [expr {$moved / $added}]
  }
}

# REGISTER TREE DELAY
# A slice's registers arrive at its gate output plus the slice's own insertion, which spreads over 0.7 ns
# and leans late. The top's registers are centred in that spread, so the register tree's root gets pads in
# front of it until their mean arrival is within half a pad of the middle of the slices' spread. Three
# passes correct the pad delay as measured.
proc gate_outputs {} {
  set outputs {}
  foreach slice {0 1 2 3} {
    lappend outputs [arrival "u_slice$slice/core_clk"]
  }
  return $outputs
}
set root_pin [[$block findInst core_clk_registers] findITerm A]
set delays 0
set delay_step $pad_delay
foreach pass {first second third} {
  set target [expr {[mean [gate_outputs]] + ($slice_low + $slice_high) / 2}]
  set registers [mean [register_arrivals]]
  set change [expr {int(round(($target - $registers) / $delay_step))}]
  if {$change == 0} break
  set delays [expr {max(0, $delays + $change)}]
  build_chain $root_pin $core_net core_clk_delay $delays $pin_x [expr {$pin_y - 10.0 - 20 * $row_height}]
  detailed_placement
  estimate_parasitics -placement
  set now [mean [register_arrivals]]
  if {$change != 0 && abs($now - $registers) > 0.01} {
    set delay_step [expr {abs(($now - $registers) / $change)}]
  }
  puts [format "%s pass: registers' mean %.3f ns against %.3f ns, %d delay stages, %.3f ns a stage" $pass \
    $now $target $delays $delay_step]
}

# LINE BUFFER TAPS
# Each line buffer's clock pin takes the tree net whose arrival is nearest LINE_BUFFER_CLOCK_LEAD before the
# registers' mean, through a buffer of its own next to the pin. The early clock gives the macro's input
# hold and its read path the room that they need.
set arrivals [register_arrivals]
set target [expr {[mean $arrivals] - $::env(LINE_BUFFER_CLOCK_LEAD)}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set clocks {}
  foreach clock [get_property [get_pins "[$inst getName]/X"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {"core_clk" ni $clocks} continue
  lappend tree_nets [list [$output getNet] [$inst getLocation] [arrival "[$inst getName]/X"]]
}
foreach iterm $line_buffer_pins {
  set box [$iterm getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net location net_arrival
    set distance [expr {abs([microns [lindex $location 0]] - $x) + abs([microns [lindex $location 1]] - $y)}]
    set cost [expr {abs($net_arrival + 0.15 - $target) * 1000.0 + $distance * 0.5}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  set inst_name [[$iterm getInst] getName]
  set index [regsub -all {[^0-9]} $inst_name {}]
  set net [add_buffer $::env(LINE_BUFFER_CLOCK_BUFFER) line_buffer_clock$index [lindex $best 0] $x \
    [expr {$y - 2 * $row_height}]]
  $iterm connect $net
  puts "$inst_name/[[$iterm getMTerm] getName] from [[lindex $best 0] getName]"
}
detailed_placement

# TREE REPORT
# Late arrivals are the slow corner's. The slices' registers are their gate output plus the slice's own
# spread of insertion.
proc tree_report {} {
  global gates line_buffer_pins slice_low slice_high slice_mean
  set registers [register_arrivals]
  set line_buffers {}
  foreach iterm $line_buffer_pins {
    lappend line_buffers [arrival [iterm_name $iterm]]
  }
  set slices {}
  foreach slice {0 1 2 3} {
    set pin [arrival "u_slice$slice/core_clk"]
    lappend slices [expr {$pin + $slice_low}] [expr {$pin + $slice_high}]
    puts [format "tree slice %d: gate CLK %.3f ns, slice pin %.3f ns, registers %.3f to %.3f ns" $slice \
      [arrival "[[dict get $gates $slice] getName]/CLK"] $pin [expr {$pin + $slice_low}] [expr {$pin + $slice_high}]]
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts [format "tree top registers: %d sinks, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" [llength $registers] \
    $low $high [mean $registers] [expr {$high - $low}]]
  set sinks {}
  foreach pin [top_register_pins] {
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  foreach sink [lrange [lsort -real -index 1 $sinks] 0 2] {
    puts [format "tree earliest top sink: %s %.3f ns" {*}$sink]
  }
  puts [format "tree line buffers: %s" $line_buffers]
  set all [concat $registers $line_buffers $slices]
  puts [format "tree block: insertion %.3f to %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach clock {ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "tree %s: %d sinks, %.3f to %.3f ns" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# TIMING WITH THE BUILT TREE
# The SDC is read again with the tree built, so that its port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeFileBegin $reports/4_cts_tree.rpt
tree_report
utl::teeFileEnd

utl::teeFileBegin $reports/4_cts_before_repair.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
utl::teeFileEnd

# TIMING REPAIR
# Repair works to the placement's slew limit and without its weakest buffer. The stop gates' generated
# clocks are dropped first: with both corners in one session each takes its latency from whichever corner
# is worse for the check, which showed up to 1.2 ns of false hold at the slices' pins, and repair put about
# 2,000 hold buffers over the slices' pin rows for it (run top-p3). core_clk reaches the slices through the
# gates all the same, with each corner's own latency. Sign-off keeps the generated clocks.
delete_generated_clock [get_clocks slice_clk*]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_dont_use $::env(REPAIR_DONT_USE)
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 50
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $reports/4_cts_timing.rpt
tree_report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_group asynchronous -path_delay max -corner slow -digits 3
report_checks -path_group asynchronous -path_delay min -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/4_cts.odb
