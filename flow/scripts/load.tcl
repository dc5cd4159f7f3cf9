source $::env(FLOW_VARS)

# An SDC that names something missing must stop the flow, so every warning while reading it is an error.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings] > 0} {
    error "reading $file gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

proc load_stage {database sdc_file} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  read_sdc_strict $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
