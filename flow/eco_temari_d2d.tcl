# top: the transmit window of each port, then hold cells in front of the
# memories' input pins that detailed routing left short of their hold
# requirement, judged on extracted wires. A pin gets them only while its
# setup keeps the margin after the cells' slow delay, and the cells take
# new wires of their own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Transmit window of each port. After routing the lanes' window leans
# towards hold, by up to 20 ps at port 0, and by an amount that changes with
# each layout's trunk routes. Each port's lane buffers and its forwarded clock's
# buffer take the flavours that centre the window best, judged from the
# route's figures of one session a corner (a session with both corners
# mixes the forwarded clocks' latencies) and from the flavours' delays,
# which are measured here on one lane. Only the flavour changes, so the
# wires stay as they are.
proc route_figures {} {
  set path $::out/reports/5_3_route_groups.txt
  if {![file exists $path]} {
    error "no group figures of the route: $path"
  }
  set figures {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(setup|hold)\s+func\s+(slow|fast)\s+tx(\d)_fclk\s+(-?[\d.]+)$} $line -> check corner port slack]} {
      dict set figures $port $corner $check $slack
    }
  }
  close $handle
  return $figures
}

proc port_driver {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "nothing drives $name"
}

proc flavour {master name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$name" swapped
  return $swapped
}

# the lane buffers are held, and swapMaster refuses a held cell
proc swap {inst name} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch 1
}

# latest arrival at the slow corner and earliest at the fast corner
proc lane_arrivals {port} {
  set pin [get_ports $port]
  return [list [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}] \
    [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]]
}

set figures [route_figures]
set flavours $::env(ECO_TRIM_FLAVOURS)
set probe [port_driver {tx0_lane[0]}]
set probe_master [[$probe getMaster] getName]
lassign [lane_arrivals {tx0_lane[0]}] slow_base fast_base
set added {}
foreach name $flavours {
  swap $probe [flavour $probe_master $name]
  lassign [lane_arrivals {tx0_lane[0]}] slow fast
  dict set added $name [list [expr {$slow - $slow_base}] [expr {$fast - $fast_base}]]
  puts [format "window trim: %s adds %.1f ps slow, %.1f ps fast" [flavour $probe_master $name] {*}[dict get $added $name]]
}
swap $probe $probe_master

set trimmed 0
for {set port 0} {$port < 4} {incr port} {
  if {![dict exists $figures $port]} {
    error "no route figures for the lanes of port $port"
  }
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {![dict exists $figures $port $corner $check]} {
        error "no $check figure of port $port at the $corner corner"
      }
    }
  }

  # the lanes move later by their buffers' delay less the forwarded clock's
  set best {}
  foreach lanes $flavours {
    foreach clock $flavours {
      set worst 1e9
      set text {}
      foreach corner {slow fast} index {0 1} {
        set shift [expr {[lindex [dict get $added $lanes] $index] - [lindex [dict get $added $clock] $index]}]
        set setup [expr {[dict get $figures $port $corner setup] - $shift}]
        set hold [expr {[dict get $figures $port $corner hold] + $shift}]
        set worst [expr {min($worst, $setup, $hold)}]
        append text [format " %s %.1f/%.1f" $corner $setup $hold]
      }
      if {$best eq "" || $worst > [lindex $best 0] + 0.05} {
        set best [list $worst $lanes $clock $text]
      }
    }
  }
  lassign $best worst lanes clock text
  set before [format " slow %.1f/%.1f fast %.1f/%.1f" [dict get $figures $port slow setup] [dict get $figures $port slow hold] \
    [dict get $figures $port fast setup] [dict get $figures $port fast hold]]
  puts "window trim: port $port lanes $lanes, forwarded clock $clock; setup/hold$before ->$text"

  for {set lane 0} {$lane < 64} {incr lane} {
    set inst [port_driver "tx${port}_lane\[$lane\]"]
    set master [[$inst getMaster] getName]
    if {[flavour $master $lanes] ne $master} {
      swap $inst [flavour $master $lanes]
      incr trimmed
    }
  }
  set inst [port_driver tx${port}_fclk]
  set master [[$inst getMaster] getName]
  if {[flavour $master $clock] ne $master} {
    swap $inst [flavour $master $clock]
    incr trimmed
  }
}
puts "window trim: $trimmed buffers changed"

unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELL)]

proc short_memory_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold ne "INF" && $hold < $::env(HOLD_MARGIN_PS)} {
        lappend pins [list $pin $iterm]
      }
    }
  }
  return $pins
}

set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

global_route -start_incremental
set touched {}
set added 0
set skipped 0
foreach entry [short_memory_pins] {
  lassign $entry pin iterm
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]

  # enough cells for the deficit at the fast corner, counted at their least
  # fast delay, if the pin's setup spares their slow delay
  set count [expr {int(ceil(($::env(HOLD_MARGIN_PS) - $hold) / $::env(ECO_HOLD_CELL_FAST_PS)))}]
  if {$setup - $count * $::env(ECO_HOLD_CELL_SLOW_PS) < $::env(SETUP_MARGIN_PS)} {
    puts [format "no hold cells before %s: hold %.1f ps, setup %.1f ps" [get_full_name $pin] $hold $setup]
    incr skipped
    continue
  }
  lappend touched [[$iterm getNet] getName]
  set name [string map {\\ {} [ _ ] _ . _ / _} [get_full_name $pin]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name ${name}_hold -net_name ${name}_hold
    incr added
  }
  puts [format "%d hold cells before %s: hold %.1f ps, setup %.1f ps" $count [get_full_name $pin] $hold $setup]
}
puts "memory input hold cells: $added; pins left short for lack of setup: $skipped"

detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# the old wires of the nets whose pins moved to a hold cell
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/5_4_eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set_dont_use [get_lib_cells $::env(ECO_HOLD_CELL)]
