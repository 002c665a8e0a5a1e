# sign-off wants a buffer between every port that switches and the logic
# behind it; clock inputs and constant ports are left out
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# the lane buffers are one fast kind, so that each lane stays equal to the
# forwarded clock; repair leaves them as they are, and after the tree they
# are held with the lane chains
set lane_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx_lane\[\d+\]|rx_lane\[\d+\]|tx_fclk)$} [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "[$bterm getName] has no buffer of its own"
  }
  $inst swapMaster [[ord::get_db] findMaster $::env(LANE_PORT_BUFFER)]
  set_dont_touch [list [$inst getName]]
  incr lane_count
}
puts "port buffers: $lane_count on the lanes and the forwarded clock"

# ports still without a buffer: the clocks, and inputs held by case analysis,
# whose trees or fanout repair come later
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [$clock sources]]
}
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
puts "ports without a buffer: [llength $bare] ([join [lrange $bare 0 9] {, }])"
