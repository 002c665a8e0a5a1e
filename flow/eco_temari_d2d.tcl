# top: hold cells in front of the memories' input pins that detailed routing
# left short of their hold requirement, judged on extracted wires. A pin
# gets them only while its setup keeps the margin after the cells' slow
# delay, and the cells take new wires of their own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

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
