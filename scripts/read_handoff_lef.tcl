# HAND-OFF READ CHECK, ABSTRACT
# Reads the block's LEF in OpenROAD over the kit's technology LEF, as the chip's floorplan would. A warning
# or an error while reading is a miss. The macro must be a BLOCK of the outline that the GDS gives, its
# signal pins must be the Liberty's pins of the slow corner, and its supply pins VDD and VSS must carry
# shapes on TopMetal2, where the chip's grid joins the block (Balaka-HPU integration notes).
set misses 0
proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {MISS}}] $text"
  if {!$ok} {
    incr ::misses
  }
}

# Every message that the reader logs goes through the logger, whose text is captured here.
proc quiet {what script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$what: $message"
  }
  set warnings [regexp -all -inline -line {^\[(WARNING|ERROR)[^\]]*\].*$} $text]
  result [expr {[llength $warnings] == 0}] "$what read with [llength $warnings] warnings[expr {[llength $warnings] ?\
    ": [join [lrange $warnings 0 4] {; }]" : ""}]"
}

proc read_handoff_lef {} {
  foreach name {READ_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set dir $::env(READ_DIR)
  set tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  foreach file [list $tech $dir/hpu_top.lef $dir/hpu_top_slow.lib $dir/hpu_top.gds] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  puts "hand-off read check, abstract, $dir"
  read_lef -tech $tech
  quiet hpu_top.lef {read_lef -library $dir/hpu_top.lef}

  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster hpu_top]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    result 0 "no macro hpu_top in hpu_top.lef"
    return
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  result [expr {[$master getType] eq "BLOCK"}] [format "macro hpu_top, class %s, %.2f x %.2f um" [$master getType] \
    $width $height]

  # The outline that the GDS gives: the top cell's bounding box.
  set layout [exec $::env(PYTHON_EXE) -c "import klayout.db as d, sys; l = d.Layout(); l.read(sys.argv\[1\]);\
    b = l.top_cell().bbox(); print(l.top_cell().name, b.width() * l.dbu, b.height() * l.dbu)" $dir/hpu_top.gds]
  lassign $layout cell gds_width gds_height
  result [expr {$cell eq "hpu_top" && abs($gds_width - $width) < 0.01 && abs($gds_height - $height) < 0.01}] \
    [format "GDS top cell %s, %.2f x %.2f um" $cell $gds_width $gds_height]

  set signal {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      dict set supplies $name [lsort -unique $layers]
    } else {
      dict set signal $name [string tolower [$mterm getIoType]]
    }
  }
  foreach supply {VDD VSS} {
    result [expr {[dict exists $supplies $supply] && "TopMetal2" in [dict get $supplies $supply]}] \
      "supply pin $supply on [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {no layer}}]"
  }

  # The Liberty's pins, bits of buses included, as the LEF names them.
  read_liberty $dir/hpu_top_slow.lib
  set lib_pins {}
  foreach pin [get_lib_pins hpu_top_slow/hpu_top/*] {
    dict set lib_pins [get_property $pin name] [get_property $pin direction]
  }
  foreach name [dict keys $lib_pins] {
    if {[llength [lsearch -all -glob [dict keys $lib_pins] "$name\\\[*"]] > 0} {
      dict unset lib_pins $name
    }
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $signal] [dict keys $lib_pins]]] {
    set in_lef [expr {[dict exists $signal $name] ? [dict get $signal $name] : "missing"}]
    set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
    if {$in_lef ne $in_lib} {
      lappend differ "$name (LEF $in_lef, Liberty $in_lib)"
    }
  }
  result [expr {[llength $differ] == 0}] "[dict size $signal] LEF signal pins against [dict size $lib_pins] Liberty\
    pins, [llength $differ] differ[expr {[llength $differ] ? ": [join [lrange $differ 0 9] {, }]" : ""}]"
}

if {[catch read_handoff_lef message]} {
  puts "ERROR: $message"
  exit 2
}
puts "read check: $misses misses"
exit [expr {$misses > 0}]
