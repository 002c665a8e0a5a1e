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
      set libraries $::env([string toupper $corner]_LIB_FILES)
      if {[info exists ::env(BLOCK_NAMES)]} {
        lappend libraries {*}$::env(MACRO_LIBS) {*}[string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]
      }
      define_scene shift_$corner -mode shift -liberty $libraries
    }
  }
  set_mode func
}
