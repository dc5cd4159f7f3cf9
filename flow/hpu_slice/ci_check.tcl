# Run once for each SDC:
#   FLOW_VARS=<ORFS vars.tcl> CHECK_DB=<placed odb> CHECK_SDC=<sdc> openroad -no_init -exit flow/hpu_slice/ci_check.tcl
source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(CHECK_DB) $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Asynchronous inputs have a set_max_delay and no input delay, so that part of check_setup is left out.
# Scan inputs that no chain drives yet are counted apart until the chains are stitched.
set unstitched {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      dict set unstitched "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
    }
  }
}
utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set text [utl::teeStringEnd]
set other {}
foreach line [split $text \n] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $item]} continue
  if {![dict exists $unstitched $item]} {
    lappend other $line
  }
}
if {[llength $other] > 0} {
  lappend failures "check_setup with [file tail $::env(CHECK_SDC)]:\n[join [lrange $other 0 20] \n]"
}
puts "scan inputs not stitched yet: [dict size $unstitched]"

# BANKS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![regexp {g_set\\?\[(\d)\\?\]} $name -> set]} {
    lappend failures "macro $name is not a bank"
    continue
  }
  set orient [expr {$set == 0 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    lappend failures "bank $name is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "bank $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "bank $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "bank $name is off the manufacturing grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "bank $name overlaps [$other getName]"
    }
  }
  lappend banks $inst
}
if {[llength $banks] != 4} {
  lappend failures "[llength $banks] banks, not 4"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "ci check with [file tail $::env(CHECK_SDC)]: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
