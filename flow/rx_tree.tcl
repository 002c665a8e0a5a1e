# the port's receive tree, in place of the stock one: every rx_fclk register
# within a root, a gate or drivers and a leaf of the pin

set rx_source [[$block findBTerm rx_fclk] getNet]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the stock tree, taken apart: its buffers, the clock gates and the clock
# pins behind each gate, and those reached without a gate
set rx_stock {}
set rx_gates {}
set rx_free {}
proc rx_walk {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[string match rx_capture_clock_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $kind]} {
      lappend ::rx_stock $inst
      rx_walk [[output_of $inst] getNet] $gate
    } elseif {[string match ICG* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$gate ne ""} {
        error "rx_fclk: clock gate [$inst getName] behind [$gate getName]"
      }
      dict set ::rx_gates $inst {}
      rx_walk [[output_of $inst] getNet] $inst
    } elseif {[string match INV* $kind]} {
      error "rx_fclk: inverter [$inst getName] in the tree"
    } elseif {$gate eq ""} {
      lappend ::rx_free $iterm
    } else {
      dict lappend ::rx_gates $gate $iterm
    }
  }
}
rx_walk $rx_source ""

set stock_count [llength $rx_stock]
set stock_nets {}
foreach inst $rx_stock {
  lappend stock_nets [[[output_of $inst] getNet] getName]
  odb::dbInst_destroy $inst
}

proc rx_cell {master name x y} {
  set inst [odb::dbInst_create $::block [master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc rx_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a cell between a net and a new one, which takes the given loads; the net
# is named apart from the cell, as a Verilog netlist needs
proc rx_stage {master name source loads x y} {
  set inst [rx_cell $master $name $x $y]
  set net [rx_net ${name}_net]
  [pin_of $inst A] connect $source
  [pin_of $inst Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# clock pins split in halves across the longer side of their box until each
# part fits on one leaf, or under another limit; the parts are compact and
# nearly equal, so that the leaves see like loads
proc rx_split {iterms {limit {}}} {
  if {$limit eq ""} {
    set limit $::env(RX_TREE_FANOUT)
  }
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rx_split [lrange $sorted 0 [expr {$half - 1}]] $limit] [rx_split [lrange $sorted $half end] $limit]]
}

proc rx_middle {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# one leaf for each part, at the middle of its pins
proc rx_leaves {name source iterms} {
  set made {}
  foreach group [rx_split $iterms] {
    set index [llength $made]
    lappend made [rx_stage $::env(RX_TREE_LEAF) ${name}_leaf_$index $source $group {*}[rx_middle $group]]
  }
  return $made
}

# the roots stand in the middle of the registers that they serve, not at the
# pin: a trunk from the pin to the gates at the far end would carry the gates'
# clock pins at the end of a long wire, which cost some 45 ps of slew-bound
# delay there, while the pin's own net carries only the roots' inputs
set served $rx_free
dict for {gate iterms} $rx_gates {
  lappend served {*}$iterms
}
set rx_trunks {}
for {set index 0} {$index < $::env(RX_TREE_ROOTS)} {incr index} {
  set root [rx_stage $::env(RX_TREE_ROOT) rx_tree_root_$index $rx_source {} {*}[rx_middle $served]]
  lappend rx_trunks [[pin_of $root Y] getNet]
}
set rx_trunk [lindex $rx_trunks end]

# the wide gates move to the middle of their registers and drive their
# leaves directly; a gate of one leaf or less keeps its place and registers
set wide_gates {}
set narrow_gates {}
dict for {gate iterms} $rx_gates {
  if {[llength $iterms] > $::env(RX_TREE_FANOUT)} {
    lappend wide_gates $gate
  } else {
    lappend narrow_gates $gate
  }
}
set rx_groups {}
set trunk_index 0
foreach gate $wide_gates {
  set iterms [dict get $rx_gates $gate]
  if {$::env(RX_TREE_GATE) ne ""} {
    $gate swapMaster [master $::env(RX_TREE_GATE)]
  }
  $gate setLocation {*}[rx_middle $iterms]
  $gate setPlacementStatus PLACED
  set clock_pin [pin_of $gate CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $rx_trunks [expr {$trunk_index % [llength $rx_trunks]}]]
  incr trunk_index
  foreach iterm $iterms {
    $iterm disconnect
  }
  set name rx_tree_[string map {\\ {} [ _ ] _ . _ $ _} [$gate getName]]
  rx_leaves $name [[output_of $gate] getNet] $iterms
  lappend rx_groups [list [$gate getName] $clock_pin $iterms]
}

# the narrow gates on a leaf of their own, so that each gated register sees
# a buffer and a gate as the wide gates' registers do. They are made SLVT as
# the wide gates are, since behind the kit's RVT gate their registers arrive
# 12 ps apart at the slow corner and after the wide gates' latest
if {[llength $narrow_gates]} {
  set clock_pins {}
  set sinks {}
  foreach gate $narrow_gates {
    if {$::env(RX_TREE_NARROW_GATE) ne ""} {
      $gate swapMaster [master $::env(RX_TREE_NARROW_GATE)]
    }
    lappend clock_pins [pin_of $gate CLK]
    set gated [[output_of $gate] getNet]
    foreach iterm [dict get $rx_gates $gate] {
      $iterm disconnect
      $iterm connect $gated
      lappend sinks $iterm
    }
  }
  set leaf [rx_stage $::env(RX_TREE_LEAF) rx_tree_narrow_gates $rx_trunk $clock_pins {*}[rx_middle $clock_pins]]
  lappend rx_groups [list narrow_gates [pin_of $leaf A] $sinks]
}

# registers without a gate behind a buffer and a driver, which stand in for
# the trunk and a gate. Each driver serves one compact part of the registers
# from its middle, because the ungated registers lie at both ends of the
# domain (the count crossings' own at the edge beside their peers), and a
# single driver leaves the far leaves at the end of a long wire, which a
# delay cell can match at one corner only. Each leaf is balanced alone below
set free_buffer [rx_stage $::env(RX_TREE_DRIVER) rx_tree_free $rx_trunk {} {*}[rx_middle $rx_free]]
foreach iterm $rx_free {
  $iterm disconnect
}
set free_parts [rx_split $rx_free [expr {$::env(RX_TREE_FANOUT) * $::env(RX_TREE_DRIVER_FANOUT)}]]
set part_index 0
foreach part $free_parts {
  set driver [rx_stage $::env(RX_TREE_DRIVER) rx_tree_free_$part_index [[pin_of $free_buffer Y] getNet] {} \
    {*}[rx_middle $part]]
  foreach leaf [rx_leaves rx_tree_free_$part_index [[pin_of $driver Y] getNet] $part] {
    set sinks {}
    foreach iterm [[[output_of $leaf] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lappend rx_groups [list [$leaf getName] [pin_of $leaf A] $sinks]
  }
  incr part_index
}

# the capture branch as built, from its trunk
set capture_root [$block findInst rx_capture_clock_root]
set capture_trunk [[pin_of $capture_root Y] getNet]
set capture_sinks {}
foreach iterm [$capture_trunk getITerms] {
  if {[$iterm isInputSignal]} {
    foreach load [[[output_of [$iterm getInst]] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend capture_sinks $load
      }
    }
  }
}
# the stock tree's nets, empty now
foreach name $stock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "rx tree: removed $stock_count stock buffers; [llength $wide_gates] wide gates, [llength $narrow_gates] narrow gates, [llength $rx_free] free clock pins on [llength $free_parts] drivers, [llength $capture_sinks] capture flops"

# the capture branch is delayed towards the rest of the tree below, so each
# receive lane gets a cell between its pin buffer and its capture flops,
# which gives back part of the hold margin that the later capture clock takes
set lane_cells 0
set lane_nets {}
foreach iterm $capture_sinks {
  dict set lane_nets [[[pin_of [$iterm getInst] D] getNet] getName] 1
}
dict for {name unused} $lane_nets {
  set data [$block findNet $name]
  set loads {}
  foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set source [[driver_of $data] getInst]
  incr lane_cells
  rx_stage $::env(RX_LANE_DELAY) rx_lane_delay_$lane_cells $data $loads {*}[$source getLocation]
  [$block findNet rx_lane_delay_${lane_cells}_net] setSigType SIGNAL
}
puts "rx tree: $lane_cells lane delay cells"

# late arrival of the edge that triggers a clock pin, from that edge at the
# clock's pin, at the session's first corner. The negative-edge capture flops
# and the scan lockup latches are judged by the falling edge, which runs
# about 5 ps behind the rising one through the tree's large buffers
set rx_falling {}
foreach pin [all_registers -fall_clock rx_fclk -clock_pins] {
  dict set rx_falling [get_full_name $pin] 1
}

proc rx_edge_arrival {pin edge} {
  sta::redirect_string_begin
  report_arrival -scene [lindex $::env(TIMING_CORNERS) 0] -digits 2 $pin
  set text [sta::redirect_string_end]
  set pattern [expr {$edge eq "rise" ? {\(rx_fclk \^\) r \S+:(\S+)} : {\(rx_fclk v\) r \S+ f \S+:(\S+)}}]
  if {![regexp $pattern $text -> late] || ![string is double -strict $late]} {
    error "no rx_fclk $edge arrival at [get_full_name $pin]: $text"
  }
  return $late
}

set rx_edge_time [dict create rise [rx_edge_arrival [get_ports rx_fclk] rise] \
  fall [rx_edge_arrival [get_ports rx_fclk] fall]]

proc rx_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set edge [expr {[dict exists $::rx_falling [get_full_name $pin]] ? "fall" : "rise"}]
  return [expr {[rx_edge_arrival $pin $edge] - [dict get $::rx_edge_time $edge]}]
}

proc rx_span {iterms} {
  set values [lmap iterm $iterms {rx_arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# balance, on placement wires at the first timing corner. The mark is
# the latest register of the tree as it stands in each round, since every
# delay cell takes load off the net in front of it and brings the rest of
# that net earlier. A group whose earliest register is more than
# RX_TREE_SPREAD_PS ahead of the mark gets a delay cell in front of its
# input pin, and the cell comes out again if the group's latest register has
# then passed the mark, since a BUFx2 in front of a wide gate gives about
# 30 ps, not the 20 of RX_TREE_DELAY_PS. The capture branch gets a cell in
# front of its root while its earliest register is ahead of a point
# RX_TREE_CAPTURE_LEAD_PS before the tree's earliest, and the cell comes out
# again if it leaves the branch further past that point than it was short
# of it, or past the mark. A cell there gives 15 to 19 ps, not the nominal
# step, and each ps of later capture costs the receive lanes a ps of hold
# margin.
lappend rx_groups [list capture [pin_of $capture_root A] $capture_sinks]
set_propagated_clock [get_clocks rx_fclk]
set limit $::env(RX_TREE_SPREAD_PS)
set step $::env(RX_TREE_DELAY_PS)
set lead $::env(RX_TREE_CAPTURE_LEAD_PS)

proc rx_measure {} {
  estimate_parasitics -placement
  set spans {}
  foreach group $::rx_groups {
    lassign $group name input sinks
    dict set spans $name [rx_span $sinks]
  }
  return $spans
}

# a delay cell out again, its loads back on the net in front of it
proc rx_remove {name} {
  set index [lsearch -exact -index 0 $::rx_groups $name]
  set cell [[lindex $::rx_groups $index 1] getInst]
  set delayed [[pin_of $cell Y] getNet]
  set source [[pin_of $cell A] getNet]
  set loads {}
  foreach iterm [$delayed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  set ::branch_insts [lsearch -all -inline -not -exact $::branch_insts $cell]
  set ::branch_nets [lsearch -all -inline -not -exact $::branch_nets $delayed]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  lset ::rx_groups $index 1 [lindex $loads 0]
}

# the cells of the last round that overshot, out again
proc rx_check {spans trials earliest mark} {
  set removed {}
  set target [expr {$earliest - $::lead}]
  foreach name $trials {
    lassign [dict get $spans $name] early late
    if {$name eq "capture"} {
      set overshot [expr {$early - $target > $target - $::capture_before || $late > $mark}]
    } else {
      set overshot [expr {$late > $mark}]
    }
    if {$overshot} {
      puts [format "rx tree: delay cell in front of %s taken out, %.1f to %.1f ps" $name $early $late]
      rx_remove $name
      lappend removed $name
    }
  }
  return $removed
}

set delay_count 0
set trials {}
set settled {}
set spans [rx_measure]
for {set round 0} {$round < $::env(RX_TREE_ROUNDS)} {incr round} {
  if {[llength $trials]} {
    set removed [rx_check $spans $trials $earliest $mark]
    lappend settled {*}$removed
    if {[llength $removed]} {
      set spans [rx_measure]
    }
  }
  set tree [dict remove $spans capture]
  set earliest [tcl::mathfunc::min {*}[lmap {name span} $tree {lindex $span 0}]]
  set mark [tcl::mathfunc::max {*}[lmap {name span} $tree {lindex $span 1}]]
  puts [format "rx tree round %d: %.1f to %.1f ps, capture %.1f to %.1f ps" $round $earliest $mark \
    {*}[dict get $spans capture]]

  set trials {}
  set next {}
  foreach group $rx_groups {
    lassign $group name input sinks
    lassign [dict get $spans $name] early late
    if {$name in $settled} {
      set wanted 0
    } elseif {$name eq "capture"} {
      set wanted [expr {$early < $earliest - $lead}]
      set capture_before $early
    } else {
      set wanted [expr {$mark - $early > $limit && $late + $step <= $mark}]
    }
    if {$wanted} {
      incr delay_count
      set prefix [expr {$name eq "capture" ? "rx_capture_clock_delay" : "rx_tree_delay"}]
      set cell [rx_stage $::env(RX_TREE_DELAY) ${prefix}_$delay_count [$input getNet] [list $input] \
        {*}[[$input getInst] getLocation]]
      if {$name eq "capture"} {
        lappend ::branch_insts $cell
        lappend ::branch_nets [[pin_of $cell Y] getNet]
      }
      set input [pin_of $cell A]
      lappend trials $name
    }
    lappend next [list $name $input $sinks]
  }
  set rx_groups $next
  if {![llength $trials]} {
    break
  }
  set spans [rx_measure]
}
if {[llength $trials]} {
  if {[llength [rx_check $spans $trials $earliest $mark]]} {
    set spans [rx_measure]
  }
}
foreach {name span} $spans {
  puts [format "rx tree group %-32s %6.1f to %6.1f ps" $name {*}$span]
}
