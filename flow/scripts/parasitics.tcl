# Extraction as sign-off does it: the kit's nominal rules with sign-off's via resistances, and capacitance
# scaled for the slow and fast corners. The database keeps its own via resistances.
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} $::env(EXTRACT_CUT_RESISTANCE) {
    dict set saved $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }

  set scale 1.0
  foreach corner $::env(CORNERS) {
    set factor $::env(EXTRACT_SCALE_[string toupper $corner])
    adjust_rc -res_factor 1.0 -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
    set scale $factor
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
