source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
set ::clock_tree_built 1
set ::env(CORNERS) $::env(ECO_CORNERS)
set round $::env(ECO_ROUND)
set prefix $::env(SLICE_BUILD)/eco/round_$round
load_stage $prefix.odb $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${prefix}_$corner.spef
}
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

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
# (flow/scripts/legal_site.tcl).
source [file join [file dirname [info script]] .. scripts legal_site.tcl]
remove_fillers

# SINKS ON TREE TRUNKS
# The tree builder can leave a register's clock pin on a tree net that also drives tree buffers, where the
# trunk's long wire gives it a slow edge (read_register[14] of slice-u1a, 235 ps at the typical corner against
# 150 ps). The leaves already drive the eight loads that the fanout limit allows, so each such pin gets a leaf
# buffer of its own (the tree's leaf master), placed at the pin and fed from the trunk.
set added 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0} continue
  foreach sink $sinks {
    set name clkbuf_sink_${round}_[incr added]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    $sink disconnect
    $sink connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [[$sink getInst] getLocation] x y
    place_legally $buffer $x $y
    puts "eco round $round: $name for [[$sink getInst] getName]/CLK on trunk [$net getName]"
  }
}
if {$added > 0} {
  global_connect
}

# PAD CHAINS
# A chain of CLOCK_PAD_BUFFER pads named PREFIX_n in front of PINS, which share one net, is made COUNT long.
proc chain_length {prefix} {
  set block [ord::get_db_block]
  set length 0
  while {[$block findInst ${prefix}_$length] ne "NULL"} {
    incr length
  }
  return $length
}

proc set_chain {pins prefix count} {
  set block [ord::get_db_block]
  set length [chain_length $prefix]
  if {$length >= $count} {
    return
  }
  set net [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
  }
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  while {$length < $count} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] ${prefix}_$length]
    set out [odb::dbNet_create $block ${prefix}_${length}_out]
    $out setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $out
    place_legally $pad $x $y
    set net $out
    incr length
  }
  foreach pin $pins {
    $pin connect $net
  }
  global_connect
}

# BANK TAPS
# The placement estimate reads the banks' own clock wires slower than extraction does, so the banks come
# out up to 0.25 ns earlier than their target once routed. A bank buffer whose pins arrive over 30 ps
# early moves its input to the core_clk tree net within 60 um of it that comes closest to arriving that
# much later, if that gains more than 20 ps. The buffer and its wire to the bank stay where they are.
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set target [expr {max([mean $registers] - $::env(BANK_CLOCK_LEAD),
  [tcl::mathfunc::max {*}$registers] - $::env(CORE_SKEW_LIMIT))}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend tree_nets [list [$output getNet] [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]]
}
foreach buffer [$block getInsts] {
  if {![string match bank_clock_buffer_* [$buffer getName]]} continue
  set name [$buffer getName]
  set pins {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  set early [expr {$target - [mean $pins]}]
  if {$early < 0.03} continue
  set feed [get_property [get_pins $name/A] arrival_max_rise]
  set want [expr {$feed + $early}]
  lassign [$buffer getLocation] x y
  set best [list [[$buffer findITerm A] getNet] $early]
  foreach candidate $tree_nets {
    lassign $candidate net arrival
    set loads 0
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      if {[ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]] <= 60} {
        set near 1
      }
    }
    if {!$near || $loads >= $::env(CTS_CLUSTER_SIZE)} continue
    if {abs($arrival - $want) < [lindex $best 1] - 0.02} {
      set best [list $net [expr {abs($arrival - $want)}]]
    }
  }
  set net [lindex $best 0]
  puts [format "eco round %d: %s %.3f ns early against %.3f, from %s to %s" $round $name $early $target \
    [[[$buffer findITerm A] getNet] getName] [$net getName]]
  if {$net ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    # No tree net near the buffer arrives later, so pads in front of it take up the difference, one
    # CLOCK_PAD_DELAY each, as the top does for its stop gates.
    set prefix bank_clock_pad_$name
    set count [expr {[chain_length $prefix] + int(round($early / $::env(CLOCK_PAD_DELAY)))}]
    puts [format "eco round %d: %s gets %d pads" $round $name $count]
    set_chain [list [$buffer findITerm A]] $prefix $count
  }
}

# BANK PINS
# repair_design leaves a bank pin over its slew or capacitance limit round after round when the driver has no
# stronger size (the kit's o21ai has one) or is the bank itself. Such a pin gets a BANK_PIN_BUFFER of its own,
# placed beyond the bank's pin keep-out: an input takes it between its driver and the pin, an output drives
# it alone and the buffer drives the output's loads.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::teeStringEnd]
set bank_pins {}
foreach line [split $text \n] {
  if {[regexp {^(\S+\.u_sram)/(\S+)\s.*\(VIOLATED\)} $line -> bank_name pin_name]} {
    dict set bank_pins "$bank_name/$pin_name" [list $bank_name $pin_name]
  }
}
set added 0
dict for {full parts} $bank_pins {
  lassign $parts bank_name pin_name
  set bank NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $bank_name} {
      set bank $inst
    }
  }
  if {$bank eq "NULL"} {
    error "no bank $bank_name"
  }
  set iterm [$bank findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set bank_box [$bank getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {round(($::env(BANK_PIN_KEEPOUT) + 4.0) * [$block getDbUnitsPerMicron])}]
  set y [expr {[$box yMin] - [$bank_box yMin] < [$bank_box yMax] - [$box yMax] ? [$bank_box yMin] - $offset :
    [$bank_box yMax] + $offset}]
  set name bank_pin_buffer_[incr added]_$round
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_PIN_BUFFER)] $name]
  set out [odb::dbNet_create $block ${name}_out]
  # The buffer takes the original net at its input and a new one at its output. The new net carries the
  # input pin, or the output's loads.
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $out
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $out
    }
  } else {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  place_legally $buffer $x $y
  puts "eco round $round: $name for $full"
}
if {$added > 0} {
  global_connect
}

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted parasitics of the nets that stay.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
utl::teeFileBegin $reports/9_eco_$round.rpt
repair_design
repair_setup_without_chains $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
utl::teeFileEnd

# LEGALISATION
# Cells that kept their master and place are locked, so only new, resized and moved cells move.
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
# The detailed router takes guides only for the nets without wires. As at route, a full global route is
# used, since an incremental one can end congested.
global_route -congestion_report_file $reports/9_eco_congestion_$round.rpt

detailed_route -output_drc $reports/9_eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
  repair_antennas_on_trees
  detailed_route -output_drc $reports/9_eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/9_eco_antennas_$round.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(SLICE_BUILD)/eco/round_[expr {$round + 1}].odb
