# The flow times scan_en both ways, so that shift paths are repaired together with the functional ones.
source [file join [file dirname [info script]] hpu_slice.sdc]
unset_case_analysis [get_ports scan_en]
