# top: the transmit trunks in the lane band, and the arrival queues' control
# beside the writers that take their words

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the first free place in a row, searched outwards from x, two sites clear
# of its neighbours for the placer's padding
proc free_place {master x y} {
  set width [$master getWidth]
  set gap [expr {2 * $::site_width}]
  set x [expr {[$::core xMin] + round(($x - [$::core xMin]) / double($::site_width)) * $::site_width}]
  set taken {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < $y + $::row_height && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set trial [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
    set free 1
    foreach span $taken {
      if {$trial < [lindex $span 1] + $gap && $trial + $width + $gap > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $trial
    }
  }
  error "no free place near [expr {$x / double($::dbu)}] in the row at [expr {$y / double($::dbu)}]"
}

proc fixed_buffer {master name input output x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [free_place $master $x $y] $y
  $inst setPlacementStatus FIRM
  return $inst
}

# x of a block's pin
proc pin_x {inst name} {
  lassign [[$inst findITerm $name] getAvgXY] found x y
  if {!$found} {
    error "no place for [$inst getName]/$name"
  }
  return $x
}

# transmit trunks
# tx_clk and tx_clk90 run west from their pins as two chains of the same
# buffers at the same x in the second and fourth rows of the lane band, the
# rows that pass under the ports, with a repeater under each port's pins and
# one half-way between; a tap in the row between them feeds each port pin.
# Each port's lanes and forwarded clock are then launched by clocks that
# passed the same cells and the same lengths of wire.
set trunk_master [[ord::get_db] findMaster $::env(TX_TRUNK_BUFFER)]
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES)} {
    lappend ports [list [lindex [$inst getLocation] 0] $inst]
  }
}
set ports [lsort -integer -decreasing -index 0 $ports]
set trunk_cells {}
set trunk_nets {}
set tap_y [expr {[$core yMin] + 2 * $row_height}]
foreach {clock row} {tx_clk 1 tx_clk90 3} {
  set y [expr {[$core yMin] + $row * $row_height}]
  set pin_net [[$block findBTerm $clock] getNet]
  set pin_box [[$block findBTerm $clock] getBBox]

  # node places: the repeaters follow tx_clk's pins in both chains
  set nodes {}
  set last [expr {[$pin_box xMin] - [$trunk_master getWidth]}]
  foreach entry $ports {
    set port [lindex $entry 1]
    set node [pin_x $port tx_clk]
    lappend nodes [list [expr {($last + $node) / 2}] {}] [list $node $port]
    set last $node
  }

  set segment $pin_net
  set index 0
  set driven {}
  foreach node $nodes {
    lassign $node x port
    set output [odb::dbNet_create $block ${clock}_segment_$index]
    set cell [fixed_buffer $trunk_master ${clock}_repeater_$index $segment $output $x $y]
    lappend trunk_cells $cell
    lappend trunk_nets $output
    if {$port ne ""} {
      set iterm [$port findITerm $clock]
      set pin_x [pin_x $port $clock]
      set tap_net [odb::dbNet_create $block ${clock}_port_[$port getName]]
      set tap [fixed_buffer $trunk_master ${clock}_tap_[$port getName] $segment $tap_net \
        [expr {$pin_x - [$trunk_master getWidth] / 2}] $tap_y]
      $iterm disconnect
      $iterm connect $tap_net
      lappend trunk_cells $tap
      lappend trunk_nets $tap_net
    }
    set segment $output
    incr index
  }
  # the last repeater drives only the tap of port 0 through its input net
  set tail [lindex $trunk_cells end-1]
  set tail_net [[$tail findITerm Y] getNet]
  if {[llength [$tail_net getITerms]] == 1} {
    [$tail findITerm Y] disconnect
    odb::dbNet_destroy $tail_net
    odb::dbInst_destroy $tail
    set trunk_cells [lreplace $trunk_cells end-1 end-1]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $tail_net]
  }
}
foreach net $trunk_nets {
  $net setSigType CLOCK
}
set_dont_touch [lmap cell $trunk_cells {$cell getName}]
set_dont_touch [lmap net $trunk_nets {$net getName}]

# The trunks' wires keep their neighbours at a distance, so that the
# coupling to whatever the router puts beside them is small at every port
# and alike on both trunks. Without it, one layout had 333 um of other wires
# two tracks from tx_clk and 54 um beside tx_clk90, and the next the
# reverse, which moved tx_clk90 against tx_clk by up to 30 ps at port 0.
create_ndr -name tx_trunk -spacing [list [string map {- :} $::env(TX_TRUNK_LAYERS)] $::env(TX_TRUNK_SPACING_UM)]
foreach net $trunk_nets {
  assign_ndr -ndr tx_trunk -net [$net getName]
}
puts "transmit trunks: [llength $trunk_cells] buffers, [llength $trunk_nets] nets at $::env(TX_TRUNK_SPACING_UM) um from others"

# arrival queues
# each hub's arrival queue offers words to the writers of its own half, whose
# decision returns to the queue's counters in the same cycle; the counters
# and targets stand in a region beside the innermost pair of that half,
# while the words may spread towards the relay
proc pair_macro {pair bank} {
  foreach inst [$::block getInsts] {
    if {[regexp "^u_reassembly\\.g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_bank$bank\\.u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro of bank $bank in pair $pair"
}
foreach {hub pair bank side} {0 3 1 east 1 4 0 west} {
  set box [[pair_macro $pair $bank] getBBox]
  if {$side eq "east"} {
    set x0 [expr {[$box xMax] - [um $::env(ARRIVAL_REGION_UM)]}]
  } else {
    set x0 [expr {[$box xMin] - [um 5]}]
  }
  set x1 [expr {$x0 + [um $::env(ARRIVAL_REGION_UM)] + [um 5]}]
  set y1 [expr {[$box yMin] - [um 3]}]
  set y0 [expr {$y1 - [um 16]}]
  set region [odb::dbRegion_create $block arrival_$hub]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region arrival_$hub]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^u_reassembly\\.g_hub\\\\?\\\[$hub\\\\?\\\]\\.u_arrival\\." $name] && ![string match *g_entry* $name]
        && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no control registers in the arrival queue of hub $hub"
  }
  puts "arrival $hub: $members registers in [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}]"
}

# clock gates
# the RTL names the kit's RVT clock gate; at the top the gates take the
# SLVT one, whose enable needs about 25 ps less setup at the slow corner,
# because out_ready reaches the egress gates' enables across the storage row
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TOP_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock gates as $::env(CLOCK_GATE_TOP_CELL): $swapped"
