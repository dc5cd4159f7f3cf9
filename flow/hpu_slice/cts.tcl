source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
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

# BANK TAPS
# Each bank gets a buffer of its own, fed from the tree net that makes its pins arrive BANK_CLOCK_LEAD
# before the registers' mean. The latest registers arrive up to 0.2 ns after the mean, so the lead shrinks
# where it would break the skew limit with them. A net that already drives eight loads is left alone.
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
  lappend tree_nets [list [$output getNet] [pin_arrival $pin_name]]
}

set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
proc bank_tap {inst iterms base} {
  upvar tree_nets tree_nets target target block block buffer_master buffer_master
  set x [expr {([[[lindex $iterms 0] getBBox] xMin] + [[[lindex $iterms end] getBBox] xMin]) / 2}]
  set y [[[lindex $iterms 0] getBBox] yMin]
  set name "bank_clock_buffer_[regsub -all {[^0-9]} [$inst getName] {}]"
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival
    set loads 0
    set nearest {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name} continue
      if {![$iterm isOutputSignal]} {
        incr loads
      }
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
    set offset [expr {$base + [lindex $nearest 0] * $::env(BANK_TAP_WIRE_DELAY)}]
    set cost [expr {abs($arrival + $offset - $target)}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost {*}$nearest]
    }
  }
  lassign $best net cost distance tap_x tap_y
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
  $input connect $net
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  return $distance
}

# The buffer sits at the tap net's pin nearest the bank, so the trunk gets no long stub and the wire to the
# bank is the buffer's own. Its delay is taken as a fixed part and a part for each micrometre of wire. After
# each pick the fixed part is measured, and a bank whose pins arrive between 30 ps before and 100 ps after
# the target keeps its tap, since a later bank costs only hold margin.
set bases {}
dict for {inst iterms} $bank_pins {
  dict set bases $inst $::env(BANK_TAP_DELAY)
}
set pending [dict keys $bank_pins]
set distances {}
for {set pass 1} {$pass <= 3 && [llength $pending] > 0} {incr pass} {
  set arrivals [register_arrivals core_clk]
  set target [expr {max([mean $arrivals] - $::env(BANK_CLOCK_LEAD),
    [tcl::mathfunc::max {*}$arrivals] - $::env(CORE_SKEW_LIMIT))}]
  foreach inst $pending {
    dict set distances $inst [bank_tap $inst [dict get $bank_pins $inst] [dict get $bases $inst]]
  }
  detailed_placement
  estimate_parasitics -placement
  set pending {}
  dict for {inst iterms} $bank_pins {
    set buffer [$block findInst "bank_clock_buffer_[regsub -all {[^0-9]} [$inst getName] {}]"]
    set name [string map {\\ {}} [$buffer getName]]
    set pins {}
    foreach iterm $iterms {
      lappend pins [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set feed [pin_arrival $name/A]
    set distance [dict get $distances $inst]
    dict set bases $inst [expr {[mean $pins] - $feed - $distance * $::env(BANK_TAP_WIRE_DELAY)}]
    if {[mean $pins] < $target - 0.03 || [mean $pins] > $target + 0.1} {
      lappend pending $inst
    }
    puts [format "pass %d: %s from %s, %.0f um, feed %.3f, pins %s, target %.3f" $pass [$inst getName] \
      [[[$buffer findITerm A] getNet] getName] $distance $feed $pins $target]
  }
}

# REPORTS
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeFileBegin $reports/7_1_cts_tree.rpt
tree_report
report_clock_latency -digits 3
utl::teeFileEnd

check_placement -verbose
global_connect
write_db $::env(SLICE_BUILD)/7_1_cts.odb
