# HAND-OFF READ CHECK, TIMING VIEWS
# Reads the hand-off views in OpenSTA as the chip team would, one corner (READ_CORNER) and one mode
# (READ_MODE) a session: the block's Liberty at that corner, its netlist linked against the kit's cells, the
# line buffer's view and the slice's Liberty at that corner, the block's SPEF, and the mode's SDC as the flow
# wrote it. A warning while any of them is read is a miss, since a name that matches nothing drops the
# constraint or the parasitics that carry it. The block's Liberty pins must be the netlist's ports, with
# their directions, and every driver with a load must have parasitics. Slack is printed, not judged: sign-off
# judges it.
source [file join [file dirname [info script]] timing_session.tcl]

proc read_handoff {} {
  foreach name {READ_DIR READ_CORNER READ_MODE READ_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set dir $::env(READ_DIR)
  set corner $::env(READ_CORNER)
  set mode $::env(READ_MODE)
  if {$corner ni {slow fast} || $mode ni {func shift}} {
    error "unknown corner $corner or mode $mode"
  }
  set ::check_out $::env(READ_OUT)
  file mkdir $::check_out
  puts "hand-off read check, $dir, corner $corner, mode $mode"

  define_corners $corner
  read_liberty [need_file $::kit_libs/sg13g2_stdcell_[dict get $::corner_names $corner].lib "cell Liberty"]
  read_liberty [need_file $::sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $::sram_corner_names $corner].lib \
    "line buffer Liberty"]

  # LIBERTY
  strict {read_liberty [need_file $dir/hpu_slice_$corner.lib "slice Liberty"]}
  result 1 "hpu_slice_$corner.lib read without a warning"
  strict {read_liberty [need_file $dir/hpu_top_$corner.lib "block Liberty"]}
  set cell [get_lib_cells -quiet hpu_top_$corner/hpu_top]
  result [expr {$cell ne ""}] "hpu_top_$corner.lib read without a warning, cell hpu_top_$corner/hpu_top"
  if {$cell eq ""} {
    return
  }
  # A bus is listed with its bits; the bits are compared, as the netlist lists them.
  set lib_pins {}
  foreach pin [get_lib_pins hpu_top_$corner/hpu_top/*] {
    dict set lib_pins [get_property $pin name] [get_property $pin direction]
  }
  foreach name [dict keys $lib_pins] {
    if {[llength [lsearch -all -glob [dict keys $lib_pins] "$name\\\[*"]] > 0} {
      dict unset lib_pins $name
    }
  }

  # NETLIST
  strict {
    read_verilog [need_file $dir/hpu_top.v "block netlist"]
    link_design hpu_top
  }
  result 1 "hpu_top.v read and linked without a warning, [llength [get_cells *]] cells"
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_property $port name] [get_property $port direction]
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $lib_pins]]] {
    set in_netlist [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
    set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
    if {$in_netlist ne $in_lib} {
      lappend differ "$name (netlist $in_netlist, Liberty $in_lib)"
    }
  }
  result [expr {[llength $differ] == 0}] "[dict size $ports] netlist ports against [dict size $lib_pins] Liberty pins,\
    [llength $differ] differ[expr {[llength $differ] ? ": [join $differ {, }]" : ""}]"

  # PARASITICS
  strict {read_spef [need_file $dir/hpu_top_$corner.spef "block parasitics"]}
  check_annotation
  result 1 "hpu_top_$corner.spef read without a warning, every driver with a load annotated"

  # CONSTRAINTS
  strict {read_sdc [need_file $dir/hpu_top_$mode.sdc "$mode constraints"]}
  set clocks [llength [all_clocks]]
  result [expr {$clocks > 0}] "hpu_top_$mode.sdc read without a warning, $clocks clocks"
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst]} {
      result 0 "no $check slack: $worst"
    } else {
      puts [format "     %s worst slack %.3f ns (printed, not judged)" $check $worst]
    }
  }
}

if {[catch read_handoff message]} {
  puts "ERROR: $message"
  exit 2
}
puts "read check: $misses misses"
exit [expr {$misses > 0}]
