# One ECO round on the routed top: repair on the extracted parasitics of the round before, legalise only
# new and resized cells, and reroute the nets that they touch.
source flow/scripts/load.tcl
set ::clock_tree_built 1
set ::env(CORNERS) $::env(ECO_CORNERS)
set round $::env(ECO_ROUND)
set prefix $::env(RESULTS_DIR)/eco/round_$round
load_stage $prefix.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
# The stop gates' generated clocks are dropped, as at the tree and at routing.
delete_generated_clock [get_clocks slice_clk*]
# SHIFT HOLD
# The tester clocks ring_clk and core_clk in phase, and the ring node's flops are clocked about 1 ns before
# the top's registers, so the paths between the two miss hold in shift, although the functional mode leaves
# them unchecked behind their synchronisers. Here their hold is checked as if the clocks were related, so
# that repair fixes them for shift (sign-off run top-r1a: -0.765 ns at the fast corner, 175 endpoints).
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# In shift the TDC lanes may change right at their clock's mean arrival at the registers, where the
# functional mode gives them 0.8 ns after the edge at the pin, so their hold is checked the way shift has it
# (sign-off run top-r1a: -0.070 ns at the fast corner).
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival tdc_clk$group] -min 0.0 [get_ports ev${group}_*]
}
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_dont_use $::env(REPAIR_DONT_USE)

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# CLOCK FANOUT
# The tree builder gave the ring clock gate's root buffer 16 branch buffers (run top-r1), against the kit's
# fanout limit of 8, which binds clock nets too. A clock net past the limit that a buffer drives gets a
# twin of that buffer beside it, on the same input, and the twin takes the half of the loads that lie
# furthest east.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE) || $driver eq "" ||
      ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set sorted [lsort -integer -index 0 $loads]
  foreach item [lrange $sorted [expr {[llength $sorted] / 2}] end] {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "eco round $round: [$net getName] had [llength $loads] loads, [$twin getName] takes [expr {[llength $loads] - [llength $sorted] / 2}]"
}
global_connect

# MACRO OUTPUTS
# A macro output over its capacitance limit in the round's extraction gets a buffer beside the pin, which
# takes all its loads. The line buffers' data outputs allow 64 fF, and repair_design left 13 of them at up
# to 87 fF (sign-off run top-r1a). The pin's own net keeps its name and only the buffer, so it is held from
# repair in this round, where it still carries the extracted load of the whole old net.
set source [open $reports/6_eco_extract_$round.rpt]
set text [read $source]
close $source
set macro_pins {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || "$inst_name/$pin_name" in $macro_pins} continue
  lappend macro_pins "$inst_name/$pin_name"
  set net [$iterm getNet]
  set index [llength $macro_pins]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_BUFFER)] macro_output_${round}_$index]
  set out [odb::dbNet_create $block macro_output_${round}_${index}_out]
  foreach load [$net getITerms] {
    if {$load eq $iterm} continue
    $load disconnect
    $load connect $out
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set y [expr {[$pin_box yMin] <= [$inst_box yMin] + 1000 ? [$inst_box yMin] - 8000 : [$inst_box yMax] + 1000}]
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}
puts "eco round $round: [llength $macro_pins] macro outputs buffered at the pin"
global_connect

# PARASITICS
# Filler goes first, since no cell may change between the estimate and repair.
remove_fillers
# Estimated from placement first, so that a net that repair changes gets an estimate again, where the timer
# would otherwise take it as a wire of no load: repair read +0.031 ns in run top-r1's first try, and the
# next extraction -0.753 ns. The extracted parasitics then replace the estimate on every net they name.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${prefix}_$corner.spef
}

# RING CLOCK BALANCE
# The tester clocks ring_clk and core_clk in phase in shift, and the ring node's short tree put its flops
# 1.1 ns (fast) to 2.7 ns (slow) ahead of the top's registers (sign-off run top-r1a). Hold repair for that
# put delay cells on the ring node's access address, which then broke the 7.3 ns bound of the read path
# (run top-r1, first ECO). A chain of pads in front of the ring tree's root brings the ring node's mean
# arrival to the top's registers' mean instead. The first pass takes CLOCK_PAD_DELAY a pad, the second the
# delay that the first measured.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
set pads 0
foreach iterm [$ring_port_net getITerms] {
  if {[string match ring_clk_pad_* [[$iterm getInst] getName]]} {
    set pads -1
  }
  lappend ring_sinks $iterm
}
set gap [expr {[register_mean core_clk] - [register_mean ring_clk]}]
puts [format "eco round %d: ring_clk registers %.3f ns ahead of core_clk's" $round $gap]
set pad_delay $::env(CLOCK_PAD_DELAY)
if {$pads == 0 && $gap > $pad_delay} {
  lassign [[[lindex $ring_sinks 0] getInst] getLocation] x y
  foreach pass {first second} {
    set count [expr {max(1, $pads + int(round($gap / $pad_delay)))}]
    foreach inst [$block getInsts] {
      if {[string match ring_clk_pad_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    foreach iterm $ring_sinks {
      $iterm disconnect
    }
    set net $ring_port_net
    for {set stage 0} {$stage < $count} {incr stage} {
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] ring_clk_pad_$stage]
      set out [odb::dbNet_create $block ring_clk_pad_${stage}_out]
      $out setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $out
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set net $out
    }
    foreach iterm $ring_sinks {
      $iterm connect $net
    }
    global_connect
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner ${prefix}_$corner.spef
    }
    set before $gap
    set gap [expr {[register_mean core_clk] - [register_mean ring_clk]}]
    puts [format "eco round %d, %s pass: %d pads, ring_clk registers %.3f ns ahead of core_clk's" $round $pass $count $gap]
    if {$count > $pads && $before > $gap} {
      set pad_delay [expr {($before - $gap) / ($count - $pads)}]
    }
    set pads $count
  }
}

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted parasitics of the nets that stay.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
utl::teeFileBegin $reports/6_eco_$round.rpt
repair_design
set margins $::env(ECO_SETUP_MARGIN)
set setup_options [list -setup_margin [lindex $margins [expr {min($round, [llength $margins] - 1)}]]]
if {$round >= $::env(ECO_SKIP_PIN_SWAP_FROM)} {
  lappend setup_options -skip_pin_swap
}
repair_timing -setup {*}$setup_options
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
utl::teeFileEnd
foreach pin $macro_pins {
  [[$block findITerm $pin] getNet] setDoNotTouch 0
}

# LEGALISATION
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Every net whose pins changed, or whose cells moved, loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  dict set moved $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco round $round: [dict size $moved] cells new, resized or moved, $rerouted nets rerouted"

# Filler goes back before routing, as at the route stage, so that the router sees the final rows. The
# detailed router takes guides only for the nets without wires; a full global route gives them.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
global_route -congestion_report_file $reports/6_eco_congestion_$round.rpt

detailed_route -output_drc $reports/6_eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/6_eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/6_eco_antennas_$round.log

write_db $::env(RESULTS_DIR)/eco/round_[expr {$round + 1}].odb
