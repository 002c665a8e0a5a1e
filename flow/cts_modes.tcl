# both modes, each at the corners of the session; a later call reads the
# constraints again, as after the tree
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  if {$::env(SHIFT_SDC_FILE) ne ""} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  }
  set_mode func
}

proc define_modes {} {
  read_modes
  if {$::env(SHIFT_SDC_FILE) ne ""} {
    foreach corner $::env(TIMING_CORNERS) {
      define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode func
}
