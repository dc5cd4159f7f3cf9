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

# Fillers go before any edit, since they fill every free site that a new cell is put on
# (flow/scripts/legal_site.tcl), and no cell may change between the estimate below and repair.
source [file join [file dirname [info script]] .. scripts legal_site.tcl]
remove_fillers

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
  place_legally $twin $x $y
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
  place_legally $buffer [$pin_box xMin] $y
  $net setDoNotTouch 1
}
puts "eco round $round: [llength $macro_pins] macro outputs buffered at the pin"
global_connect

# PARASITICS
# Estimated from placement first, so that a net that repair changes gets an estimate again, where the timer
# would otherwise take it as a wire of no load: repair read +0.031 ns in run top-r1's first try, and the
# next extraction -0.753 ns. The extracted parasitics then replace the estimate on every net they name.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${prefix}_$corner.spef
}

# CORE CLOCK BALANCE
# core_clk's block skew counts the top's registers, the line buffers' clock pins and every slice's
# registers, which arrive at the slice's clock pin plus the slice's own insertion (make top-abstract, slow
# corner). The tree stage balanced them on placement estimates and on the top registers' mean; once routed,
# the slice pins arrived 0.35 ns apart and the block skew was 1.087 ns against the 0.8 ns of the
# specification (run top-r1c). A trial that padded the gates on routed arrivals and kept the mean left
# 1.001 ns, with the top's sinks at 3.536 to 4.074 ns and the slices' registers at 3.868 to 4.537 ns (run
# top-r1d). So each round sets the pad chains that the tree stage built, in front of the stop gates
# (core_clk_pad<slice>) and of the register tree's root (core_clk_delay), from the extracted arrivals:
# first the gates, until each slice pin is within half a pad of the latest, then the root, until the middle
# of the top sinks' spread is within half a pad of the middle of the slices' registers' spread. Two passes,
# the second with the pad delay that the first measured.
set source [open $::env(SLICE_VIEWS)/hpu_slice_insertion_slow.txt]
lassign [read $source] slice_low slice_mean slice_high
close $source
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_control(\d)\.} [$inst getName] -> slice]} {
    dict set gates $slice $inst
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "stop gates found for slices [lsort [dict keys $gates]], not 0 to 3"
}
# Placement estimates for the nets that an edit makes, extracted parasitics for the rest.
proc estimate_again {prefix} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# SLICE CLOCK DRIVERS
# Each stop gate (sg13g2_slgcp_1, the kit's only gate with a test enable, of drive 1) drove its slice's
# clock pin, 0.13 pF, alone: 0.83 to 0.92 ns of slew there at the slow corner (ECO trial on top-r1c). The
# slice's own tree then started about 0.2 ns later than the insertion of its timing view, which the slice
# measures from a sharp edge, so the block skew read 0.2 ns better here than in the clock report (0.738
# against 0.942 ns). A SLICE_CLOCK_DRIVER beside the gate now drives the pin, and the gate drives only it.
foreach slice {0 1 2 3} {
  set pin [[$block findInst u_slice$slice] findITerm core_clk]
  set net [$pin getNet]
  set gate_output [[dict get $gates $slice] findITerm GCLK]
  if {[$block findInst slice_clk_driver$slice] ne "NULL"} continue
  if {[$gate_output getNet] ne $net} {
    error "u_slice$slice/core_clk is not on its stop gate's output"
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_CLOCK_DRIVER)] slice_clk_driver$slice]
  set gated [odb::dbNet_create $block slice_clk_driver${slice}_in]
  $gated setSigType CLOCK
  $gate_output disconnect
  $gate_output connect $gated
  [$driver findITerm A] connect $gated
  [$driver findITerm X] connect $net
  lassign [[dict get $gates $slice] getLocation] x y
  place_legally $driver $x $y
  puts "eco round $round: slice_clk_driver$slice drives u_slice$slice/core_clk"
}
global_connect
estimate_again $prefix

set register_root [$block findInst core_clk_registers]
if {$register_root eq "NULL"} {
  error "no register tree root core_clk_registers"
}

# Late arrivals, which with both corners loaded are the slow corner's.
proc late_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The top's core_clk sinks: edge-triggered registers and the line buffers' clock pins, as the clock report
# of make checks-top counts them.
proc top_core_arrivals {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "hpu_slice"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(LINE_BUFFER)" *] \
      -filter "is_register_clock==1"] {
    dict set pins [get_full_name $pin] $pin
  }
  set arrivals {}
  foreach pin [dict values $pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc slice_pin_arrivals {} {
  set arrivals {}
  foreach slice {0 1 2 3} {
    dict set arrivals $slice [late_arrival u_slice$slice/core_clk]
  }
  return $arrivals
}

proc chain_length {prefix} {
  set block [ord::get_db_block]
  set length 0
  while {[$block findInst ${prefix}_$length] ne "NULL"} {
    incr length
  }
  return $length
}

# A chain of CLOCK_PAD_BUFFER pads named PREFIX_n in front of PINS, which share one net, is made COUNT long.
# Pads are added or taken off at the pins' end, so the pads that stay keep their places and their wires.
proc set_chain {pins prefix count} {
  set block [ord::get_db_block]
  set length [chain_length $prefix]
  while {$length > $count} {
    incr length -1
    set pad [$block findInst ${prefix}_$length]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  if {$length < $count} {
    set net [[lindex $pins 0] getNet]
    foreach pin $pins {
      $pin disconnect
    }
    # Each new pad goes beside the chain's last pad, so that the chain stays in one place. The pins can lie far
    # apart, and their order on the net changes from round to round: the ring chain's two tree roots stand
    # 0.9 mm apart, and pads put at whichever came first made the chain cross the block and back, a delay that
    # the placement estimate missed by about 0.4 ns (run clean-r1, hold -0.291 ns after round 3). A chain
    # without pads starts at its first pin.
    if {$length > 0} {
      lassign [[$block findInst ${prefix}_[expr {$length - 1}]] getLocation] x y
    } else {
      lassign [[[lindex $pins 0] getInst] getLocation] x y
    }
    while {$length < $count} {
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] ${prefix}_$length]
      set out [odb::dbNet_create $block ${prefix}_${length}_out]
      $out setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $out
      place_legally $pad $x $y
      lassign [$pad getLocation] x y
      set net $out
      incr length
    }
    foreach pin $pins {
      $pin connect $net
    }
  }
  global_connect
}

set pad_delay $::env(CLOCK_PAD_DELAY)
foreach pass {first second} {
  set pins [slice_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set changes {}
  foreach slice {0 1 2 3} {
    set length [chain_length core_clk_pad$slice]
    set count [expr {max(0, $length + int(round(($latest - [dict get $pins $slice]) / $pad_delay)))}]
    if {$count != $length} {
      set_chain [[dict get $gates $slice] findITerm CLK] core_clk_pad$slice $count
      dict set changes $slice [expr {$count - $length}]
    }
  }
  if {[dict size $changes] > 0} {
    estimate_again $prefix
    set after [slice_pin_arrivals]
    set moved 0.0
    set added 0
    dict for {slice change} $changes {
      set moved [expr {$moved + [dict get $after $slice] - [dict get $pins $slice]}]
      incr added $change
    }
    if {$added != 0 && $moved / $added > 0.02} {
      set pad_delay [expr {$moved / $added}]
    }
    set pins $after
  }
  set slice_early [expr {[tcl::mathfunc::min {*}[dict values $pins]] + $slice_low}]
  set slice_late [expr {[tcl::mathfunc::max {*}[dict values $pins]] + $slice_high}]
  set top [top_core_arrivals]
  set top_early [tcl::mathfunc::min {*}$top]
  set top_late [tcl::mathfunc::max {*}$top]
  set change [expr {int(round((($slice_early + $slice_late) - ($top_early + $top_late)) / 2.0 / $pad_delay))}]
  set root_pads [chain_length core_clk_delay]
  if {$change != 0} {
    set root_pads [expr {max(0, $root_pads + $change)}]
    set_chain [$register_root findITerm A] core_clk_delay $root_pads
    estimate_again $prefix
    set top [top_core_arrivals]
    set top_early [tcl::mathfunc::min {*}$top]
    set top_late [tcl::mathfunc::max {*}$top]
  }
  set text {}
  foreach slice {0 1 2 3} {
    lappend text [format "%d %.3f" $slice [dict get $pins $slice]]
  }
  set early [expr {min($top_early, $slice_early)}]
  set late [expr {max($top_late, $slice_late)}]
  puts [format "eco round %d, core balance %s pass: gate pads %s, root pads %d, %.3f ns a pad; slice pins %s;\
    top %.3f to %.3f ns, slices %.3f to %.3f ns, block skew %.3f ns" $round $pass \
    [join [lmap slice {0 1 2 3} {chain_length core_clk_pad$slice}] /] $root_pads $pad_delay [join $text ", "] \
    $top_early $top_late $slice_early $slice_late [expr {$late - $early}]]
}

# RING CLOCK BALANCE
# The tester clocks ring_clk and core_clk in phase in shift, and the ring node's short tree put its flops
# 1.1 ns (fast) to 2.7 ns (slow) ahead of the top's registers (sign-off run top-r1a). Hold repair for that
# put delay cells on the ring node's access address, which then broke the 7.3 ns bound of the read path
# (run top-r1, first ECO). A chain of pads (ring_clk_pad) in front of the ring tree's roots brings the ring
# node's mean arrival to the top's registers' mean instead. Each round sets its length again, after the core
# clock balance has moved the top's registers, in two passes as above.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set ring_pads [chain_length ring_clk_pad]
set ring_end [[$block findBTerm ring_clk] getNet]
if {$ring_pads > 0} {
  set ring_end [[[$block findInst ring_clk_pad_[expr {$ring_pads - 1}]] findITerm X] getNet]
}
set ring_sinks {}
foreach iterm [$ring_end getITerms] {
  if {[$iterm isInputSignal] && ![string match ring_clk_pad_* [[$iterm getInst] getName]]} {
    lappend ring_sinks $iterm
  }
}
# The pad delay that the core clock balance measured serves here first.
foreach pass {first second} {
  set gap [expr {[register_mean core_clk] - [register_mean ring_clk]}]
  set count [expr {max(0, $ring_pads + int(round($gap / $pad_delay)))}]
  if {$count != $ring_pads} {
    set_chain $ring_sinks ring_clk_pad $count
    estimate_again $prefix
    set after [expr {[register_mean core_clk] - [register_mean ring_clk]}]
    if {($gap - $after) / ($count - $ring_pads) > 0.02} {
      set pad_delay [expr {($gap - $after) / ($count - $ring_pads)}]
    }
    set ring_pads $count
    set gap $after
  }
  puts [format "eco round %d, ring balance %s pass: %d pads, ring_clk registers %.3f ns ahead of core_clk's" \
    $round $pass $ring_pads $gap]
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
# Cells that kept their master and place are locked, so only new, resized and moved cells move. A pad that a
# chain took off and added again has its old name and master, but not its old place (run slice-u1, where a
# name-only match locked such a pad over a locked buffer: DPL-0033).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
