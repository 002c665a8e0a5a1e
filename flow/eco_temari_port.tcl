# transmit lanes whose data leaves early get a slower flavour of a cell of
# their own chain, as long as their setup keeps its room at every corner

# extracted wires and the constraints again, as sign-off reads them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_4_eco_lanes.spef
read_spef $out/5_4_eco_lanes.spef
file delete $out/5_4_eco_lanes.spef
read_modes

proc lane_slack {port side corner} {
  with_output_to_variable text {report_checks -path_delay $side -to [get_ports $port] -corner $corner -format end}
  if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path to $port at the $corner corner"
  }
  return $slack
}

# setup and hold slack by corner
proc lane_slacks {port} {
  set slacks {}
  foreach corner $::env(TIMING_CORNERS) {
    dict set slacks $corner [list [lane_slack $port max $corner] [lane_slack $port min $corner]]
  }
  return $slacks
}

# setup/hold by corner, for the log
proc lane_text {slacks} {
  set text {}
  dict for {corner pair} $slacks {
    append text [format " %s %.1f/%.1f" $corner {*}$pair]
  }
  return $text
}

proc worst_hold {slacks} {
  set worst 1e9
  dict for {corner pair} $slacks {
    set worst [expr {min($worst, [lindex $pair 1])}]
  }
  return $worst
}

# early: hold below setup at some corner
proc leans_early {slacks} {
  dict for {corner pair} $slacks {
    lassign $pair setup hold
    if {$hold < $setup} {
      return 1
    }
  }
  return 0
}

proc fits {slacks} {
  dict for {corner pair} $slacks {
    if {[lindex $pair 0] < [dict get $::setup_bounds $corner]} {
      return 0
    }
  }
  return 1
}

# the next slower flavour of a cell, or nothing past the last
proc slower {name} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem flavour]} {
    return {}
  }
  set flavours $::env(ECO_LANE_FLAVOURS)
  set next [expr {[lsearch -exact $flavours $flavour] + 1}]
  if {$next == 0 || $next >= [llength $flavours]} {
    return {}
  }
  return $stem[lindex $flavours $next]
}

# swapMaster refuses a held cell (ODB-0368), so the hold is lifted for the
# swap alone
proc swap {inst name} {
  $inst setDoNotTouch 0
  $inst swapMaster [master $name]
  $inst setDoNotTouch 1
}

# lanes, worst hold first, and the setup bound of each corner
set lane_table {}
set setup_bounds {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^tx_lane\[\d+\]$} $port]} {
    continue
  }
  set slacks [lane_slacks $port]
  dict set lane_table $port $slacks
  dict for {corner pair} $slacks {
    if {![dict exists $setup_bounds $corner] || [lindex $pair 0] < [dict get $setup_bounds $corner]} {
      dict set setup_bounds $corner [lindex $pair 0]
    }
  }
}
if {![dict size $lane_table]} {
  error "no transmit lanes"
}
dict for {corner worst} $setup_bounds {
  dict set setup_bounds $corner [expr {$worst + $::env(ECO_LANE_SETUP_ROOM_PS)}]
  puts [format "lane eco: worst setup at the %s corner %.1f ps, bound %.1f ps" $corner $worst [dict get $setup_bounds $corner]]
}
set order {}
dict for {port slacks} $lane_table {
  lappend order [list [worst_hold $slacks] $port]
}

# one cell at a time, in the order of ECO_LANE_CELLS, while the lane leans
# early; a step that takes its setup past the bound is undone
set steps 0
foreach entry [lsort -real -index 0 $order] {
  set port [lindex $entry 1]
  set slacks [dict get $lane_table $port]
  set cells [dict create gate [lane_gate $port] buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]]
  set stepped 1
  while {$stepped && [leans_early $slacks]} {
    set stepped 0
    foreach kind $::env(ECO_LANE_CELLS) {
      set inst [dict get $cells $kind]
      set from [[$inst getMaster] getName]
      set to [slower $from]
      if {$to eq ""} {
        continue
      }
      swap $inst $to
      set trial [lane_slacks $port]
      if {![fits $trial]} {
        swap $inst $from
        continue
      }
      puts "lane eco: $port $kind [$inst getName] $from -> $to, setup/hold[lane_text $slacks] ->[lane_text $trial]"
      set slacks $trial
      set stepped 1
      incr steps
      break
    }
  }
  dict set lane_table $port $slacks
}
puts "lane eco: $steps cells stepped"
