source [file join [file dirname [info script]] timing_session.tcl]

proc clock_report {} {
  check_settings
  set level $::env(CHECK_LEVEL)
  load_timing $level views $::env(CHECK_CORNER) func
  puts "clock report, $level, corner $::corner, func, extracted parasitics"

  # SPECIFICATION LIMITS
  set core_insertion 5.1
  set block_skew 0.8
  set slice_skew 0.6
  set tdc_insertion 2.7
  set tdc_skew 0.5

  # SINKS BY GROUP
  # The arrival is the late one of the rising edge, derates included, from the clock's edge at its port. Every
  # stop gate output is a clock of its own in the top's constraints, and counts as core_clk here.
  set groups [dict create]
  set unclocked {}
  set mixed {}
  dict for {name pin} [clock_sinks] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set clocks [lsort -unique $clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $arrival] || $arrival < -1e6} {
      lappend unclocked $name
      continue
    }
    set families [lsort -unique [regsub -all {slice_clk\d} $clocks core_clk]]
    if {[llength $families] != 1} {
      lappend mixed "$name ($clocks)"
      continue
    }
    set clock [lindex $clocks 0]
    set keys {}
    if {$families eq "core_clk"} {
      lappend keys core_clk
      if {$level eq "hpu_top"} {
        lappend keys [expr {[regexp {^u_slice(\d)/} $name -> slice] ? "core_clk slice $slice" : "core_clk top"}]
      }
    } else {
      lappend keys $clock
    }
    foreach key $keys {
      dict lappend groups $key [list $arrival $name]
    }
}
result [expr {[llength $unclocked] == 0}] "[llength $unclocked] sinks without a clock arrival [lrange $unclocked 0 4]"
result [expr {[llength $mixed] == 0}] "[llength $mixed] sinks reached by two kinds of clock [lrange $mixed 0 4]"

# Each expected group and its limits: insertion and skew, where the specification sets them.
if {$level eq "hpu_slice"} {
  set expected [list core_clk [list $core_insertion $slice_skew] tdc_clk [list $tdc_insertion $tdc_skew]]
} else {
  set expected [list core_clk [list $core_insertion $block_skew] "core_clk top" {{} {}}]
  foreach slice {0 1 2 3} {
    lappend expected "core_clk slice $slice" [list $core_insertion $slice_skew]
  }
  foreach slice {0 1 2 3} {
    lappend expected tdc_clk$slice [list $tdc_insertion $tdc_skew]
  }
  lappend expected ring_clk {{} {}}
}
foreach key [dict keys $groups] {
  result [dict exists $expected $key] "sinks of $key belong to a known group"
}

foreach {key limits} $expected {
  lassign $limits insertion_limit skew_limit
  if {![dict exists $groups $key]} {
    result 0 "$key reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $groups $key]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set text [format "%-16s %5d sinks, arrival %.3f to %.3f ns, insertion %.3f ns (limit %s), skew %.3f ns (limit %s)" \
    $key [llength $sorted] $earliest $latest $latest [expr {$insertion_limit eq "" ? "none" : $insertion_limit}] \
    $skew [expr {$skew_limit eq "" ? "none" : $skew_limit}]]
  result [expr {($insertion_limit eq "" || $latest <= $insertion_limit) && ($skew_limit eq "" || $skew <= $skew_limit)}] $text
  puts "    earliest $earliest_pin"
  puts "    latest   $latest_pin"
}

}

if {[catch clock_report message]} {
  puts "ERROR: $message"
  exit 2
}
finish "clock report $::env(CHECK_LEVEL) $::corner"
