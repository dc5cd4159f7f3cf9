source [file join [file dirname [info script]] timing_session.tcl]

set bound_cycles 6
set start_objects [dict create]
set flop_objects [dict create]
set core_period 7.30

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Names with brackets would be read as patterns, so cells and pins are kept as objects once found.
proc cell_pin {cell port} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return ""
}

# The worst path to each pin: {pin {slack arrival start}}, where start is the launching register's or port's
# name. The objects of the starts are kept in ::start_objects.
proc worst_paths {side pins} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [[[$end path] start_path] pin]
    set port [$start is_top_level_port]
    set object [expr {$port ? $start : [$start instance]}]
    set start_name [get_full_name $object]
    dict set ::start_objects $start_name [list [expr {$port ? "port" : "cell"}] $object]
    dict set found [get_full_name [[$end vertex] pin]] [list [ns [$end slack]] [ns [$end data_arrival_time]] $start_name]
  }
  return $found
}

# Registers in series ahead of a pin: {flops end}, where end is the constant or port at the chain's head.
proc stages_before {pin} {
  set flops {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return [list $flops "constant $value"]
    }
    set ends [find_timing_paths -path_delay max -to $pin]
    if {[llength $ends] == 0} {
      return [list $flops "untimed [get_full_name $pin]"]
    }
    set start [[[[lindex $ends 0] path] start_path] pin]
    if {[$start is_top_level_port]} {
      return [list $flops "port [get_full_name $start]"]
    }
    set cell [$start instance]
    set flops [linsert $flops 0 $cell]
    set pin [cell_pin $cell D]
    if {$pin eq ""} {
      return [list $flops "no D pin"]
    }
  }
  return [list $flops "longer than 8"]
}

# The clock gate that drives a clock pin through buffers and inverters, or an empty string.
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [$driver instance]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[string match sg13g2_*lgcp* [get_name $lib_cell]]} {
      return $cell
    }
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return ""
}

proc domain_of {clock} {
  if {$::env(CHECK_LEVEL) eq "hpu_top"} {
    if {$clock eq "core_clk"} {
      return "core_clk top"
    }
    if {[regexp {^slice_clk(\d)$} $clock -> slice]} {
      return "core_clk slice $slice"
    }
  }
  return $clock
}

proc reset_report {} {
  check_settings
  set level $::env(CHECK_LEVEL)
  load_timing $level views $::env(CHECK_CORNER) func
  set bound [expr {$::bound_cycles * $::core_period}]
  puts "reset release report, $level, corner $::corner, func, extracted parasitics"

  # ASYNCHRONOUS RESET PINS
  set pins {}
  set held 0
  foreach pin [get_pins -hierarchical -quiet {*/RESET_B */SET_B}] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
    lappend pins $pin
  }
  puts "[llength $pins] asynchronous reset pins, $held held inactive"
  if {[llength $pins] == 0} {
    error "no asynchronous reset pin found"
  }
  set recovery [worst_paths max $pins]
  set removal [worst_paths min $pins]

  set untimed {}
  set members [dict create]
  set sources [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set flop [get_full_name $cell]
    dict set ::flop_objects $flop $cell
    set clocks {}
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    set clocks [lsort -unique $clocks]
    if {![dict exists $recovery $name] || [llength $clocks] != 1} {
      lappend untimed "$name ([llength $clocks] clocks)"
      continue
    }
    lassign [dict get $recovery $name] slack arrival source
    dict lappend members [domain_of $clocks] [list $name $flop $clocks $source]
    dict set sources $source 1
  }
  result [expr {[llength $untimed] == 0}] "[llength $untimed] reset pins without a timed release or a single clock [lrange $untimed 0 3]"

  # SYNCHRONISERS
  # A source register whose D input goes back through registers to a constant is a synchroniser. Its stages
  # are released by the reset directly and don't count as its domain's release.
  set chains [dict create]
  set stage_flops [dict create]
  foreach source [dict keys $sources] {
    lassign [dict get $::start_objects $source] kind cell
    if {$kind ne "cell" || [cell_pin $cell D] eq ""} continue
    lassign [stages_before [cell_pin $cell D]] flops head
    if {$head eq "constant 1" && [llength $flops] >= 1} {
      dict set chains $source [concat $flops [list $cell]]
      foreach flop [dict get $chains $source] {
        dict set stage_flops [get_full_name $flop] $source
      }
    }
  }

  # DOMAINS
  foreach domain [lsort [dict keys $members]] {
    set released [dict create]
    set direct {}
    set stages 0
    set worst_recovery {}
    set worst_removal {}
    set period {}
    foreach member [dict get $members $domain] {
      lassign $member name flop clock source
      set period [get_property [get_clocks $clock] period]
      lassign [dict get $recovery $name] slack arrival
      if {$worst_recovery eq "" || $slack < [lindex $worst_recovery 0]} {
        set worst_recovery [list $slack $name]
      }
      if {[dict exists $removal $name]} {
        set slack [lindex [dict get $removal $name] 0]
        if {$worst_removal eq "" || $slack < [lindex $worst_removal 0]} {
          set worst_removal [list $slack $name]
        }
      }
      if {[dict exists $stage_flops $flop]} {
        incr stages
      } elseif {[dict exists $chains $source]} {
        dict lappend released $source $arrival
      } elseif {[lindex [dict get $::start_objects $source] 0] eq "port"} {
        lappend direct [list $name $flop $arrival]
      } else {
        result 0 "$domain: $name is released by $source, which is no synchroniser"
      }
    }
    set count [llength [dict get $members $domain]]
    puts "\n$domain: $count reset pins, $stages in synchroniser stages, clock period [format %.2f $period] ns"
    result [expr {[lindex $worst_recovery 0] >= 0}] [format "%s: worst recovery slack %.3f ns at %s" \
      $domain {*}$worst_recovery]
    if {$worst_removal eq ""} {
      puts "     $domain: no removal check (every release comes straight from the port)"
    } else {
      result [expr {[lindex $worst_removal 0] >= 0}] [format "%s: worst removal slack %.3f ns at %s" \
        $domain {*}$worst_removal]
    }

    # Release through a synchroniser: the first edge after rst_n reaches the first stage can come a whole
    # period later, the distribution register rises on the last stage's edge, and one more edge is allowed
    # for metastability. The tree's arrival counts from the clock edge and includes the clock's latency.
    dict for {source arrivals} $released {
      set chain [dict get $chains $source]
      set edges [llength $chain]
      set stage_pins {}
      foreach flop $chain {
        lappend stage_pins [cell_pin $flop RESET_B]
      }
      set entry 0.0
      foreach end [find_timing_paths -path_delay max -from [get_ports rst_n] -to $stage_pins -group_path_count 100 \
          -endpoint_path_count 1] {
        set entry [expr {max($entry, [ns [$end data_arrival_time]])}]
      }
      set tree [tcl::mathfunc::max {*}$arrivals]
      set normal [expr {$entry + $edges * $period + $tree}]
      set worst [expr {$entry + ($edges + 1) * $period + $tree}]
      puts [format "     released by %s: %d flops, edge %d after rst_n (%d with metastability)" \
        $source [llength $arrivals] $edges [expr {$edges + 1}]]
      puts [format "     rst_n to the first stage %.3f ns, distribution tree %.3f ns after the edge" $entry $tree]
      result [expr {$worst <= $bound}] [format "%s: last flop released %.1f ns after rst_n, %.1f ns with metastability (%.2f core_clk cycles, bound %.1f ns)" \
        $domain $normal $worst [expr {$worst / $::core_period}] $bound]
      if {[string match tdc_clk* $domain]} {
        result 0 "$domain stopped at the release: its flops stay in reset until the clock runs, then release on its edge [expr {$edges + 1}]"
      }
    }

    # Direct release: each flop must sit behind a clock gate whose enable comes through at least two
    # registers that the reset clears, so that no gated edge comes within two periods of the release.
    if {[llength $direct] > 0} {
      set gates [dict create]
      set ungated {}
      set latest 0.0
      foreach item $direct {
        lassign $item name flop arrival
        set latest [expr {max($latest, $arrival)}]
        set clock_pin [get_pins -of_objects [dict get $::flop_objects $flop] -filter "is_register_clock==1"]
        set gate [clock_gate_of $clock_pin]
        if {$gate eq ""} {
          lappend ungated $flop
          continue
        }
        dict set gate_objects [get_full_name $gate] $gate
        dict lappend gates [get_full_name $gate] $flop
      }

      # The registers of each gate's enable run on the ungated clock and are released like synchroniser stages.
      set enable_flops [dict create]
      dict for {gate flops} $gates {
        lassign [stages_before [cell_pin [dict get $gate_objects $gate] GATE]] enable head
        set cleared 1
        foreach flop $enable {
          dict set enable_flops [get_full_name $flop] 1
          set reset_pin [cell_pin $flop RESET_B]
          if {$reset_pin eq "" || [sta::pin_sim_logic_value $reset_pin] in {0 1}} {
            set cleared 0
          }
        }
        result [expr {[llength $enable] >= 2 && $cleared}] "$domain: gate $gate holds [llength $flops] flops, its enable comes through [llength $enable] registers cleared by the reset ($head)"
      }
      set ungated [lmap flop $ungated {expr {[dict exists $enable_flops $flop] ? [continue] : $flop}}]
      puts "     $domain: [dict size $enable_flops] flops of gate enables"
      result [expr {[llength $ungated] == 0}] "$domain: [llength $ungated] other flops released straight from rst_n without a clock gate [lrange $ungated 0 3]"
      result [expr {$latest <= $bound}] [format "%s: %d flops released straight from rst_n, the last %.3f ns after it (%.2f core_clk cycles, bound %.1f ns)" \
        $domain [llength $direct] $latest [expr {$latest / $::core_period}] $bound]
      if {[string match tdc_clk* $domain]} {
        result [expr {[dict size $gates] > 0 && [llength $ungated] == 0}] "$domain stopped at the release: released through the tree alone, the gate opens once the clock runs"
      }
    }
  }
}

if {[catch reset_report message]} {
  puts "ERROR: $message"
  puts $::errorInfo
  exit 2
}
finish "reset release report $::env(CHECK_LEVEL) $::corner"
