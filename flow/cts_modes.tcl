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

# hold repair in shift, which times only shift's setup checks: the nets of
# the paths within the guard of func's setup at the first scene keep their
# cells meanwhile, so that shift's padding lands on the branches that only
# shift needs and never on a path that func's setup already misses
proc repair_shift_hold {} {
  set guarded {}
  set guard [expr {[info exists ::env(SHIFT_HOLD_GUARD_PS)] ? $::env(SHIFT_HOLD_GUARD_PS) : ""}]
  foreach path_end [expr {$guard eq "" ? {} : [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $guard]}] {
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        continue
      }
      set db_net [$::block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && ![$db_net isDoNotTouch]} {
        $db_net setDoNotTouch 1
        lappend guarded $db_net
      }
    }
  }
  puts "shift hold repair: [llength $guarded] nets on func's critical paths held"
  set_mode shift
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
  set_mode func
  foreach db_net $guarded {
    $db_net setDoNotTouch 0
  }
}
