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

# lane buffers, their pin nets and stubs, and the transmit trunks keep the
# cells and wires that placement gave them through every repair
proc hold_level_cells {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(lane_buffer|tx_clk_repeater_|tx_clk_tap_|tx_clk90_repeater_|tx_clk90_tap_)} [$inst getName]]} {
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

proc after_trees {} {
  foreach entry $::link_clock_pins {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "link clock pins back on their trunks: [llength $::link_clock_pins]"
  drop_root_buffers
  hang_memories
  hold_level_cells
}
