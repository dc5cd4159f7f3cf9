source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/6_scan.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, balanced apart from the registers. Their
# clock pins leave the tree here and join the register tree afterwards, ahead of its leaves.
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    dict lappend bank_pins $inst $iterm
  }
}

# TREES
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# BANK TAPS
# Each bank gets a buffer next to its clock pins, fed from the tree net that makes its pins arrive
# BANK_CLOCK_LEAD before the registers' mean. The registers in the far end of lane 0's channel arrive up to
# 0.3 ns after the mean, so the lead shrinks where it would break the skew limit with them. The first pick
# assumes 0.25 ns in the new buffer and its wire, and the second corrects that by what the first measured.
set arrivals [register_arrivals core_clk]
set target [expr {max([mean $arrivals] - $::env(BANK_CLOCK_LEAD),
  [tcl::mathfunc::max {*}$arrivals] - $::env(CORE_SKEW_LIMIT))}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin_name "[$inst getName]/X"
  set clocks {}
  foreach clock [get_property [get_pins $pin_name] clocks] {
    lappend clocks [get_name $clock]
  }
  if {"core_clk" ni $clocks} continue
  lappend tree_nets [list [$output getNet] [$inst getLocation] [pin_arrival $pin_name]]
}
puts "core_clk tree nets: [llength $tree_nets], bank target arrival [format %.3f $target] ns"

set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
proc bank_tap {inst iterms offset} {
  upvar tree_nets tree_nets target target block block buffer_master buffer_master
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([[[lindex $iterms 0] getBBox] xMin] + [[[lindex $iterms end] getBBox] xMin]) / 2}]
  set y [$box yMin]
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net location arrival
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    set cost [expr {abs($arrival + $offset - $target) * 1000.0 + [ord::dbu_to_microns $distance] * 0.5}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival]
    }
  }
  set name "bank_clock_buffer_[regsub -all {[^0-9]} [$inst getName] {}]"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    foreach iterm $iterms {
      $iterm connect $clock_net
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $best 0]
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  $buffer setLocation $x [expr {$y + $side * [ord::microns_to_dbu 5]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set offsets {}
dict for {inst iterms} $bank_pins {
  dict set offsets $inst 0.25
}
foreach pass {first second} {
  dict for {inst iterms} $bank_pins {
    bank_tap $inst $iterms [dict get $offsets $inst]
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {inst iterms} $bank_pins {
    set buffer [$block findInst "bank_clock_buffer_[regsub -all {[^0-9]} [$inst getName] {}]"]
    set name [string map {\\ {}} [$buffer getName]]
    set arrivals {}
    foreach iterm $iterms {
      lappend arrivals [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set feed [pin_arrival $name/A]
    dict set offsets $inst [expr {[mean $arrivals] - $feed}]
    puts [format "%s pass: %s from %s, feed %.3f, pins %s, target %.3f" $pass [$inst getName] \
      [[[$buffer findITerm A] getNet] getName] $feed $arrivals $target]
  }
}

# TREE REPORT
# Late arrivals are the slow corner's and early ones the fast corner's, both with the derates. Sinks are the
# registers' clock pins and, for core_clk, the banks' clock pins.
proc tree_report {} {
  global bank_pins
  foreach clock {core_clk tdc_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {$clock eq "core_clk"} {
      dict for {inst iterms} $bank_pins {
        foreach iterm $iterms {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin $property]
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts [format "tree %s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $corner \
        [llength $pins] $low $high [mean $arrivals] [expr {$high - $low}]]
    }
  }
  set banks {}
  dict for {inst iterms} $bank_pins {
    foreach iterm $iterms {
      lappend banks [format %.3f [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]]
    }
  }
  puts "tree bank clock pins, slow: $banks"
}

# TIMING WITH THE BUILT TREE
# The SDC is read again with the tree built, so that its port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeFileBegin $reports/7_cts_tree.rpt
tree_report
report_clock_latency -digits 3
utl::teeFileEnd

utl::teeFileBegin $reports/7_cts_before_repair.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
utl::teeFileEnd

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $reports/7_cts_timing.rpt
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
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_checks -path_group asynchronous -path_delay max -corner slow -digits 3
report_checks -path_group asynchronous -path_delay min -corner fast -digits 3
report_design_area
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/7_cts.odb
