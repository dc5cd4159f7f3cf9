set project_root [file normalize [file join [file dirname [info script]] ..]]
set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc need_file {path what} {
  if {![file exists $path]} {
    error "no $what: $path"
  }
  return $path
}

# Every warning while the netlist, parasitics or constraints are read is an error, since a name that matches
# nothing or a net without parasitics would give a figure that looks valid.
proc strict {script {allowed {}}} {
  set log [file join $::check_out strict_[clock microseconds].log]
  sta::redirect_file_begin $log
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  file delete $log
  if {$failed} {
    error "$message\n$text"
  }
  set warnings {}
  foreach warning [regexp -all -inline -line {^Warning.*$} $text] {
    if {$allowed eq "" || ![regexp $allowed $warning]} {
      lappend warnings $warning
    }
  }
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
  }
}

proc read_parasitics {level views_name} {
  upvar 1 $views_name views
  if {$level eq "hpu_slice"} {
    read_spef [need_file $views(hpu_slice).$::corner.spef "slice parasitics"]
  } else {
    read_spef [need_file $views(hpu_top).$::corner.spef "top parasitics"]
    foreach slice {0 1 2 3} {
      read_spef -path u_slice$slice [need_file $views(hpu_slice).$::corner.spef "slice parasitics"]
    }
  }
}

# One corner and one mode per session. LEVEL is hpu_slice, or hpu_top with the four slices' netlists under it.
# views(NAME) is the path of NAME's views without the suffix.
proc load_timing {level views_name corner mode} {
  upvar 1 $views_name views
  set ::corner $corner
  set ::mode $mode
  define_corners $corner
  read_liberty [need_file $::kit_libs/sg13g2_stdcell_[dict get $::corner_names $corner].lib "cell Liberty"]
  read_liberty $::sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $::sram_corner_names $corner].lib
  if {$level eq "hpu_top"} {
    read_liberty $::sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $::sram_corner_names $corner].lib
  }

  strict {
    read_verilog [need_file $views(hpu_slice).v "slice netlist"]
    if {$level eq "hpu_top"} {
      read_verilog [need_file $views(hpu_top).v "top netlist"]
    }
    link_design $level
  }
  strict {read_parasitics $level views}

  # CONSTRAINTS
  set sdc [dict get {
    hpu_slice,func constraints/hpu_slice.sdc hpu_slice,shift constraints/hpu_slice_shift.sdc
    hpu_top,func constraints/hpu_top.sdc hpu_top,shift constraints/hpu_top_shift.sdc} $level,$mode]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set here [pwd]
  cd $::project_root
  # Flat, a slice's rst_n pin is a hierarchical pin and no endpoint, so the top's exceptions to it are
  # dropped with a warning. flat_exceptions puts them through the pin instead.
  strict {uplevel #0 [list source $sdc]} {^Warning 1551: \S+ line \d+, 'u_slice\d/rst_n' is not a valid endpoint\.$}
  if {$level eq "hpu_top"} {
    strict {flat_exceptions $mode}
  }
  cd $here
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The SDC's loads reach nets that already hold a reduced model only once the parasitics are read again.
  strict {read_parasitics $level views}
  check_annotation
}

# Every driver with a load must have parasitics. Outputs left open, such as unused bank ports and the
# tree's dummy loads, have none.
proc check_annotation {} {
  set log [file join $::check_out annotation_[clock microseconds].log]
  sta::redirect_file_begin $log
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  file delete $log
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string trim $name]]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0)} {
      lappend missing [string trim $name]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers with loads have no parasitics: [lrange $missing 0 4]"
  }
}

# FLAT EXCEPTIONS
# The top's SDC times each slice as a Liberty cell, so the slice's own exceptions are missing in a flat
# session. They are given here against the top's clocks, with the slice's reasons.
proc flat_exceptions {mode} {
  if {$mode eq "shift"} {
    shift_exceptions
    return
  }
  set crossing_bound [expr {0.5 * 7.30}]
  foreach slice {0 1 2 3} {
    # FIFO words, Gray pointers and the ready flag cross between tdc_clk and the slice's core_clk within half a
    # core_clk period, as in the slice's own constraints.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tdc_clk$slice] -to [get_clocks slice_clk$slice]
    # Asynchronous clocks: the bound above keeps the setup side.
    set_false_path -hold -from [get_clocks tdc_clk$slice] -to [get_clocks slice_clk$slice]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks slice_clk$slice] -to [get_clocks tdc_clk$slice]
    # Asynchronous clocks: the bound above keeps the setup side.
    set_false_path -hold -from [get_clocks slice_clk$slice] -to [get_clocks tdc_clk$slice]

    # The top bounds the path to a slice's rst_n pin by one core_clk period and the slice bounds it from the
    # pin to its synchronisers by half a period, so flat the two bounds add across the pin.
    set_max_delay [expr {7.30 + $crossing_bound}] -ignore_clock_latency -through [get_pins u_slice$slice/rst_n]
    # The slice synchronises the release, so the path has no hold check.
    set_false_path -hold -through [get_pins u_slice$slice/rst_n]
  }
}

# SHIFT
# The kit's scan flops store (SCE*SCD)+(SCE'*D) (their Liberty's next_state), so with SCE at 1 a flop takes SCD
# and its D pin captures nothing. The Liberty's setup and hold arcs on D carry no condition on SCE, so the
# case analysis on scan_en does not remove them, and flat, tdc_clkN's flops feed core_clk flops' D pins inside
# each slice with core_clk 2.7 to 3.4 ns later. Shift's paths to D therefore have no setup or hold check, which
# stands in for the condition that the Liberty lacks. The exception reaches only a flop whose SCE pin the
# timer, with the mode's case analysis, holds at constant 1 in this session; any other flop keeps D timed.
# Capture pulses are not this mode: the test procedure in the integration notes pulses tdc_clkN apart from
# core_clk.
proc shift_exceptions {} {
  set deselected {}
  set ::shift_timed_d 0
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set sce [get_pins -quiet $name/SCE]
    set d [get_pins -quiet $name/D]
    if {$sce eq "" || $d eq ""} {
      continue
    }
    if {[sta::pin_sim_logic_value $sce] eq "1"} {
      lappend deselected $d
    } else {
      incr ::shift_timed_d
    }
  }
  if {[llength $deselected] == 0} {
    error "no scan flop has SCE at constant 1 in shift"
  }
  set ::shift_deselected [llength $deselected]
  set_false_path -to $deselected
}

# RESULTS
set misses 0
proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {MISS}}] $text"
  if {!$ok} {
    incr ::misses
  }
}

# Settings shared by every check: CHECK_LEVEL, CHECK_CORNER, CHECK_VIEWS (the folder that write_views.tcl
# filled for each level) and CHECK_OUT.
proc check_settings {} {
  foreach name {CHECK_LEVEL CHECK_CORNER CHECK_VIEWS CHECK_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set ::check_out $::env(CHECK_OUT)
  file mkdir $::check_out
  if {$::env(CHECK_LEVEL) ni {hpu_slice hpu_top} || $::env(CHECK_CORNER) ni {slow fast}} {
    error "unknown level $::env(CHECK_LEVEL) or corner $::env(CHECK_CORNER)"
  }
  upvar 1 views views
  foreach name {hpu_slice hpu_top} {
    set views($name) [file join $::env(CHECK_VIEWS) $name $name]
  }
}

proc finish {name} {
  puts "$name: $::misses misses"
  exit [expr {$::misses > 0}]
}

# Register clock pins and the banks' and line buffers' clock pins, each once.
proc clock_sinks {} {
  set sinks [all_registers -edge_triggered -clock_pins]
  set macros [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $macros] > 0} {
    set sinks [concat $sinks [get_pins -quiet -of_objects $macros -filter "is_register_clock==1"]]
  }
  set unique {}
  foreach pin $sinks {
    dict set unique [get_full_name $pin] $pin
  }
  return $unique
}
