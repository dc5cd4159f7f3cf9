# Reports on the clock and reset trees, shared by the stages from the clock tree on.

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc bank_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      lappend pins [get_pins "[$inst getName]/$pin"]
    }
  }
  return $pins
}

# CLOCK TREES
# Late arrivals are the slow corner's and early ones the fast corner's, both with the derates. The timer
# counts the banks' clock pins among the registers.
proc tree_report {} {
  foreach clock {core_clk tdc_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin $property]
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts [format "tree %s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $corner \
        [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]]
    }
  }
  set banks {}
  foreach pin [bank_clock_pins] {
    lappend banks [format %.3f [get_property $pin arrival_max_rise]]
  }
  puts "tree bank clock pins, slow: $banks"
}

# RESET TREES
# A reset tree starts at a synchroniser's distribution register, after its test bypass, or at a reset
# port's input buffer. Its root is the first net on the way whose loads are tree buffers or RESET_B pins.
proc is_tree_buffer {inst} {
  return [expr {[string match reset_tree_* [$inst getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc reset_root {source} {
  set block [ord::get_db_block]
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
    error "$source has no input buffer"
  }
  set register [$block findInst "$source.distribution\$_DFF_PN0_"]
  if {$register eq "NULL"} {
    error "no distribution register in $source"
  }
  set nets [list [[$register findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        return $net
      }
      if {[is_tree_buffer $inst] && [llength [lindex [reset_tree [[$inst findITerm X] getNet]] 1]] > 0} {
        return $net
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  error "no reset tree below $source"
}

# The buffers below the root, the RESET_B pins that they reach, and any other pins on the way.
proc reset_tree {root} {
  set buffers {}
  set sinks {}
  set others {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend sinks $iterm
      } elseif {[is_tree_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend others $iterm
      }
    }
  }
  return [list $buffers $sinks $others]
}

proc reset_report {} {
  foreach source $::env(RESET_SOURCES) {
    lassign [reset_tree [reset_root $source]] buffers sinks
    set pins {}
    foreach iterm $sinks {
      lappend pins [get_pins "[[$iterm getInst] getName]/RESET_B"]
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin $pins {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        puts [format "reset %s %s: %d sinks, %d buffers, no arrival" $source $corner [llength $pins] [llength $buffers]]
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts [format "reset %s %s: %d sinks, %d buffers, release %.3f to %.3f ns, spread %.3f ns" $source $corner \
        [llength $pins] [llength $buffers] $low $high [expr {$high - $low}]]
    }
  }
  report_checks -path_group asynchronous -path_delay max -corner slow -digits 3
  report_checks -path_group asynchronous -path_delay min -corner fast -digits 3
}

# Antenna repair may hang a diode on a reset tree net, which dont_touch would refuse.
proc repair_antennas_on_trees {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas {*}$args
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# BUFFER CHAINS
# repair_timing -setup can string dozens of one-load rebuffer cells in series ahead of a single pin, which
# then becomes the slice's worst path (40 of them, 4.5 ns, in front of the peak list's slope registers).
# Runs of four or more such cells are pure delay, so they are removed, and the repair runs again.
# remove_buffers crashes once global routing is loaded (GlobalRouter::removeNet), so the route stage
# leaves its chains to the ECO, which repairs before it routes.
proc buffer_chain_cells {min_length} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    # the last cell of a run: walk back through one-load rebuffer drivers
    set run [list [$inst getName]]
    set current $inst
    while {1} {
      set net [[$current findITerm A] getNet]
      set driver NULL
      set count 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
          incr count
        }
      }
      if {$driver eq "NULL" || $count != 1 || ![string match rebuffer* [$driver getName]]} {
        break
      }
      lappend run [$driver getName]
      set current $driver
    }
    if {[llength $run] >= $min_length} {
      lappend chains {*}$run
    }
  }
  return $chains
}

proc repair_setup_without_chains {margin} {
  repair_timing -setup -setup_margin $margin -verbose
  set names [buffer_chain_cells 4]
  puts "buffer chains: [llength $names] cells in runs of four or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    repair_timing -setup -setup_margin $margin -verbose
    set names [buffer_chain_cells 4]
    puts "buffer chains after the second repair: [llength $names] cells"
    if {[llength $names] > 0} {
      remove_buffers {*}$names
    }
  }
}
