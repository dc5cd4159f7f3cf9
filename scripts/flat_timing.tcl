source [file join [file dirname [info script]] timing_session.tcl]

proc flat_timing {} {
  check_settings
  if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func shift}} {
    error "CHECK_MODE must be func or shift"
  }
  set level $::env(CHECK_LEVEL)
  load_timing $level views $::env(CHECK_CORNER) $::env(CHECK_MODE)
  puts "flat timing, $level, corner $::corner, mode $::mode, extracted parasitics"
  if {$level eq "hpu_top" && $::mode eq "shift"} {
    puts "shift: D pins not timed at $::shift_deselected scan flops whose SCE is at constant 1;\
      D pins timed at $::shift_timed_d scan flops whose SCE is not"
  }

  set endpoints [llength [concat [all_registers -data_pins] [all_outputs]]]
  if {$endpoints == 0} {
    error "no endpoint found"
  }
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      error "no $check slack: $worst $total"
    }
    result [expr {$worst >= 0}] [format "%-5s WNS %7.3f ns, TNS %9.3f ns" $check $worst $total]
    report_checks -path_delay $side -group_path_count 5 -format end -digits 3
  }
  # Hold misses by the endpoint's pin, over every endpoint, so that a reader can tell a miss at a scan
  # input (SCD), which shift captures, from one at a functional input (D), which scan_en deselects there.
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max 0 -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  set misses 0
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    incr misses
    if {![regexp {^(\S+)/([^/\s]+)\s} $line -> endpoint pin] && ![regexp {^(\S+)\s} $line -> pin]} {
      error "unparsed endpoint line: $line"
    }
    dict incr pins $pin
  }
  set listed {}
  dict for {pin count} $pins {
    lappend listed "$pin $count"
  }
  puts [format "hold misses by endpoint pin: %d in all%s" $misses \
    [expr {$misses > 0 ? ", [join [lsort $listed] {, }]" : ""}]]
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {[catch flat_timing message]} {
  puts "ERROR: $message"
  exit 2
}
finish "flat timing $::env(CHECK_LEVEL) $::corner $::mode"
