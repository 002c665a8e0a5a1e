# one corner of a level from its netlist and parasitics; the die is read
# flat, with each port copy's parasitics under its instance

foreach lef $::env(TARGET_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGET_LIBS) {
  read_liberty $lib
}

set level $::env(TARGET_LEVEL)
read_verilog $::env(TARGET_NETLIST)
if {$level eq "temari_d2d"} {
  read_verilog $::env(TARGET_PORT_NETLIST)
  link_design -hier $level
} else {
  link_design $level
}

# the loads that the SDC sets are read before the parasitics
set clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TARGET_SPEF)
if {$level eq "temari_d2d"} {
  foreach port {0 1 2 3} {
    read_spef -path u_port$port $::env(TARGET_PORT_SPEF)
  }
}

# a driver without parasitics counts only where its net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially} $line -> count]} {
    set partial $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs]} {
    incr loaded
    if {$loaded <= 5} {
      puts "driver without parasitics: $name"
    }
  }
}
puts "figure loaded_unannotated $loaded"
puts "figure partially_annotated $partial"
if {$loaded || $partial} {
  error "$loaded loaded nets have no parasitics and $partial have only some"
}
