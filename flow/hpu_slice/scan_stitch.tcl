source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/5_place.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

proc db_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[db_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops [dict create core_clk {} tdc_clk {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [db_name $inst] has [llength $clocks] clocks"
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# SYNCHRONISER GROUPS
# A synchroniser's first stage may feed its second stage and nothing else, or the crossing check fails.
# Each synchroniser therefore forms one unit in the chain, its stages in shift order (the second stage of
# hpu_sync is named q), so that stage1/Q drives only stage2/D and stage2/SCD, and no chain starts or ends
# inside it.
proc units_of {insts} {
  set groups [dict create]
  set units {}
  foreach inst $insts {
    set name [db_name $inst]
    if {[regexp {^((?:.*\.)?u_\w*sync)\.(stage1|stage2|q|distribution)\$} $name -> prefix stage]} {
      dict set groups $prefix $stage $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix stages} $groups {
    set unit {}
    foreach stage {stage1 stage2 q distribution} {
      if {[dict exists $stages $stage]} {
        lappend unit [dict get $stages $stage]
      }
    }
    if {![dict exists $stages stage1] || [llength $unit] < 2} {
      error "synchroniser $prefix lacks a stage: [dict keys $stages]"
    }
    lappend units $unit
  }
  return $units
}

# CHAIN ORDER
# Units are ordered in a serpentine over horizontal bands, and each domain's order is cut into its chains, so
# that each chain covers a compact part of the slice.
set band [expr {$::env(SCAN_BAND_ROWS) * 3.78}]
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach unit $units {
    lappend chain $unit
    incr done [llength $unit]
    if {$index < $count && $done >= $index * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

# Chains 0 to 2 are core_clk and chain 3 is tdc_clk, in the port order of scan_in and scan_out.
set chains [concat \
  [split_units [serpentine [units_of [dict get $flops core_clk]] $band] $::env(SCAN_CORE_CHAINS)] \
  [split_units [serpentine [units_of [dict get $flops tdc_clk]] $band] $::env(SCAN_TDC_CHAINS)]]
set chain_clocks {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend chain_clocks [expr {$index < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "tdc_clk"}]
}

# Each chain runs from the end nearer its scan_in pin. Whole units are reversed, so that each
# synchroniser keeps its shift order.
set ordered {}
foreach chain $chains {
  lassign [centre [lindex $chain 0 0]] x0 y0
  lassign [centre [lindex $chain end 0]] x1 y1
  set pin_box [[$block findBTerm scan_in\[[llength $ordered]\]] getBBox]
  set px [ord::dbu_to_microns [$pin_box xMin]]
  set py [ord::dbu_to_microns [$pin_box yMin]]
  if {hypot($x1 - $px, $y1 - $py) < hypot($x0 - $px, $y0 - $py)} {
    set chain [lreverse $chain]
  }
  lappend ordered [concat {*}$chain]
}
set chains $ordered

# STITCHING
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_en
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set listing [open $::env(SLICE_BUILD)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The tie cell that held scan_out low gives way to a buffer from the chain's last flop.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin_box [[$block findBTerm scan_out\[$index\]] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 20]}]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $index [lindex $chain_clocks $index] scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $listing [db_name $inst]
  }
  puts "chain $index ([lindex $chain_clocks $index]): [llength $chain] flops"
}
close $listing

# PORT BUFFERS
for {set index 0} {$index < [llength $chains]} {incr index} {
  insert_buffer -net scan_in\[$index\] -buffer_cell sg13g2_buf_4 -buffer_name scan_in_buffer_$index \
    -net_name scan_in_buffered_$index
}
insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -buffer_name scan_en_buffer -net_name scan_en_buffered

# FANOUT REPAIR AND LEGALISATION
# scan_en now reaches every flop, so repair_design builds its buffer tree.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHECK
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr unstitched
    }
  }
}
if {$unstitched > 0} {
  error "$unstitched scan pins left open"
}

# REPORTS
estimate_parasitics -placement
set reports $::env(SLICE_BUILD)/reports
utl::teeFileBegin $reports/6_scan_timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/6_scan.odb
