# reads the kit, the level's views and one design: a DEF, or else the netlist

proc flow_hook {name} {
  set path [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

set out $::env(OUT)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# TIMING_CORNERS names the corners of a session that repairs at several; the
# memories' typical view stands in every corner, a block's view is its own
if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    set corner_libs $::env([string toupper $corner]_LIB_FILES)
    if {[info exists ::env(MACRO_LIBS)]} {
      lappend corner_libs {*}$::env(MACRO_LIBS)
    }
    if {[info exists ::env(BLOCK_LIBS)]} {
      lappend corner_libs {*}[string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]
    }
    foreach lib $corner_libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
set_dont_use $::env(LAYOUT_DONT_USE)

if {[info exists flow_input] && [file extension $flow_input] eq ".odb"} {
  read_db $flow_input
} elseif {[info exists flow_input]} {
  read_def $flow_input
} else {
  read_verilog $out/synth/synth.v
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists flow_input]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
flow_hook after_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# figures of a stage, one name and value a line, for the run table; times in
# the libraries' unit, which is ps in this kit
proc write_figures {stage} {
  set handle [open $::out/reports/$stage.figures w]
  puts $handle "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $handle "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $handle "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $handle "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $handle "cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  puts $handle "instances [llength [$::block getInsts]]"
  close $handle
}

# every cell's supply pins on the supply nets; fails on one left open
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}
