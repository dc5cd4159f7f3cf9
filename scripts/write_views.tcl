foreach name {VIEWS_DB VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
if {![file exists $database]} {
  puts "ERROR: no database $database yet"
  exit 1
}
file mkdir $out

read_db $database
set block [ord::get_db_block]
set name [$block getName]

# A placed database has no wires, and extraction would give every net zero parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "ERROR: $database holds no routed signal net"
  exit 1
}

write_verilog $out/$name.v

# IHP's extraction rules are nominal. The kit's minimum and maximum rule sets lie about 12% either side of
# them in capacitance, so each corner's copy scales the capacitance unit: 1.12 for slow, 0.88 for fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/$name.nominal.spef

set handle [open $out/$name.nominal.spef]
set text [read $handle]
close $handle
if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
  puts "ERROR: extraction of $database wrote no nets or an unexpected unit"
  exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $out/$name.$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}
file delete $out/$name.nominal.spef
puts "views of $name: $out/$name.v, $out/$name.slow.spef, $out/$name.fast.spef ($routed routed nets)"
