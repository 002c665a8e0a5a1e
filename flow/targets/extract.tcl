foreach lef $::env(TARGET_LEFS) {
  read_lef $lef
}
set estimate [expr {$::env(TARGET_ESTIMATE) eq "1"}]
if {$estimate} {
  foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(TARGET_DEF)
set block [ord::get_db_block]

# every signal net with two pins or more needs wires
set routed 0
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 3} {
      puts "unrouted net: [$net getName]"
    }
  } else {
    incr routed
  }
}
puts "figure routed_nets $routed"
puts "figure open_nets $open"

if {$estimate} {
  # development only: wire parasitics guessed from placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(TARGET_SPEF)
} elseif {$open} {
  error "$open of [expr {$open + $routed}] signal nets have no wires: extraction needs a routed DEF"
} else {
  extract_parasitics -ext_model_file $::env(TARGET_RULES)
  write_spef $::env(TARGET_SPEF)
}

write_verilog $::env(TARGET_NETLIST)
