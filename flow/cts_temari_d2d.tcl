# top: the memories stay off the tree builder's macro tree, which would clock
# them well before the registers that write and read them; once the tree is
# built each takes the clock of the register leaf nearest its pin. The ports'
# transmit and receive clock pins are taken off as well, so that the tree
# builder leaves the trunks and lane buffers of placement as they are.

set memory_clocks {}
set link_clock_pins {}

proc before_trees {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCK_NAMES)} {
      continue
    }
    foreach name {tx_clk tx_clk90 rx_fclk} {
      set iterm [$inst findITerm $name]
      lappend ::link_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    lappend ::memory_clocks [list $inst $net]
    $iterm disconnect
  }
  puts "memory clock pins taken off the tree: [llength $::memory_clocks]"
}

# nets below a clock net, through the tree's buffers, that reach registers
proc register_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        } elseif {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# a buffer that the tree builder put on a net that placement's trunks and
# lane buffers already serve
proc drop_root_buffers {} {
  set dropped 0
  foreach clock {tx_clk tx_clk90 rx0_fclk rx1_fclk rx2_fclk rx3_fclk} {
    set net [[$::block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  puts "root buffers taken off the trunks and lane stubs: $dropped"
}

# lane buffers, their pin nets and stubs, the transmit trunks and the ring
# clock's balance keep their cells and wires through every repair
proc hold_level_cells {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(lane_buffer|tx_clk_repeater_|tx_clk_tap_|tx_clk90_repeater_|tx_clk90_tap_|ring_clk_balance_buffer_)} [$inst getName]]} {
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net [lsort -unique $nets] {
    $net setDoNotTouch 1
  }
  puts "held [llength $cells] lane and trunk cells and [llength [lsort -unique $nets]] nets"
}

# the memory's own copy of the register leaf's buffer, beside its clock pin,
# so that it is clocked with those registers
proc hang_memories {} {
  foreach entry $::memory_clocks {
    lassign $entry inst root
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best {}
    set best_distance {}
    foreach leaf [register_leaves $root] {
      set place [driver_place $leaf]
      if {![llength $place]} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf below [$root getName] for [$inst getName]"
    }
    set leaf_buffer {}
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $::block [$leaf_buffer getMaster] ${name}_clock_buffer]
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    [$inst findITerm clk] connect $output
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]: clocked beside its pin like [$best getName], whose driver is [expr {$best_distance / $::dbu}] um away"
  }
}

# mean arrival of a clock at the level's own registers, latest, from the
# clock's pin
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  set source [get_property [get_ports $clock] arrival_max_rise]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
      continue
    }
    set total [expr {$total + $value - $source}]
    incr count
  }
  if {!$count} {
    error "no registers timed on $clock"
  }
  return [expr {$total / $count}]
}

# ring_clk's tree reaches the top's ring registers well before core_clk's
# tree reaches the top's registers, and in shift one test clock drives both
# roots, so every path from the ring node into the core side would need
# that difference as hold padding, on nets that the crossings' one-period
# bound also times. Buffers in front of the leaves of the top's own ring
# registers bring their mean arrival to within half a buffer of core_clk's;
# the ports' ring_clk pins stay where the tree put them, since each port
# closed its own crossings against its pins as they were.
proc balance_ring_clock {} {
  set master [[ord::get_db] findMaster $::env(RING_BALANCE_BUFFER)]
  set_propagated_clock [get_clocks {core_clk ring_clk}]
  estimate_parasitics -placement
  set target [mean_register_arrival core_clk]
  set before [mean_register_arrival ring_clk]

  # the nets below the root, through the tree's buffers, that reach the
  # top's own sinks: registers, latches and clock gates
  set leaves {}
  set front [list [[$::block findBTerm ring_clk] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set sinks 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
          incr sinks
        } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$sinks} {
        lappend leaves $net
      }
    }
    set front $next
  }
  if {![llength $leaves]} {
    error "no sinks of the top below ring_clk"
  }

  set arrival $before
  set step [expr {2.0 * $::env(RING_BALANCE_TOLERANCE_PS)}]
  set round 0
  while {$target - $arrival > $step / 2.0} {
    if {$round >= $::env(RING_BALANCE_MOST)} {
      error "ring_clk still [format %.1f [expr {$target - $arrival}]] ps before core_clk after $round buffers"
    }
    set next {}
    set index 0
    foreach leaf $leaves {
      set output [odb::dbNet_create $::block ring_clk_balance_${round}_$index]
      $output setSigType CLOCK
      set x 0
      set y 0
      set count 0
      foreach load [$leaf getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isOutputSignal] || [$load_master isBlock] || [string match BUF* [$load_master getName]]} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr count
        $load disconnect
        $load connect $output
      }
      set buffer [odb::dbInst_create $::block $master ring_clk_balance_buffer_${round}_$index]
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
      $buffer setPlacementStatus PLACED
      lappend next $output
      incr index
    }
    set leaves $next
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_register_arrival ring_clk]
    set step [expr {$arrival - $previous}]
    incr round
  }
  puts [format "ring_clk balance: %d buffers in front of each of %d leaves, ring registers %.1f to %.1f ps against core_clk's %.1f ps" \
    $round [llength $leaves] $before $arrival $target]
}

proc after_trees {} {
  foreach entry $::link_clock_pins {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "link clock pins back on their trunks: [llength $::link_clock_pins]"
  drop_root_buffers
  hang_memories
  balance_ring_clock
  hold_level_cells
}

