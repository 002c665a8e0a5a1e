# lane chains and the short clock branches of the lane flops

set lane_gates {}
set lane_flops {}
set forward_flops {}
set branch_insts {}
set branch_nets {}

# cells between a branch's root and its leaves, by branch
set branch_extra [dict create tx_lane_clock {} tx_forward_clock {} rx_capture_clock {}]
if {[info exists ::env(LANE_BRANCH_DELAY)]} {
  dict set branch_extra tx_lane_clock $::env(LANE_BRANCH_DELAY)
}
if {[info exists ::env(FORWARD_BRANCH_DELAY)]} {
  dict set branch_extra tx_forward_clock $::env(FORWARD_BRANCH_DELAY)
}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

# the output gate behind a lane pin, past the buffer that the port puts on
# each of its pins
set lane_buffers {}
proc lane_gate {port} {
  set driver [driver_of [[$::block findBTerm $port] getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend ::lane_buffers [$driver getInst]
    set driver [driver_of [[pin_of [$driver getInst] A] getNet]]
  }
  if {$driver eq "NULL"} {
    error "no driver on $port"
  }
  return [$driver getInst]
}

# the two flops and the output gate behind a lane pin; an inverter between a
# flop and an XNOR is folded into an XOR, so that every lane, and the
# forwarded clock, leaves through flop and XOR alone
proc lane_chain {port} {
  set gate [lane_gate $port]
  set flops {}
  set folded 0
  foreach input {A B} {
    set iterm [pin_of $gate $input]
    set source [driver_of [$iterm getNet]]
    if {$source eq "NULL"} {
      error "$port: open input $input on [$gate getName]"
    }
    set cell [$source getInst]
    # a buffer that repair put between flop and gate comes out
    while {[string match BUF* [[$cell getMaster] getName]]} {
      set behind [driver_of [[pin_of $cell A] getNet]]
      if {$behind eq "NULL"} {
        error "$port: open input on [$cell getName]"
      }
      set bypassed [[pin_of $cell Y] getNet]
      $iterm disconnect
      $iterm connect [$behind getNet]
      drop_unloaded $bypassed
      set cell [$behind getInst]
    }
    if {[string match INV* [[$cell getMaster] getName]]} {
      set behind [driver_of [[pin_of $cell A] getNet]]
      while {$behind ne "NULL" && [string match BUF* [[[$behind getInst] getMaster] getName]]} {
        set behind [driver_of [[pin_of [$behind getInst] A] getNet]]
      }
      if {$behind eq "NULL" || ![is_register [$behind getInst]]} {
        error "$port: [$cell getName] is not driven by a flop"
      }
      $iterm disconnect
      $iterm connect [$behind getNet]
      incr folded
      drop_unloaded [[pin_of $cell Y] getNet]
      set cell [$behind getInst]
    }
    if {![is_register $cell]} {
      error "$port: [$cell getName] is not a flop"
    }
    lappend flops $cell
  }
  set kind [[$gate getMaster] getName]
  if {$folded % 2} {
    if {[string match XNOR2* $kind]} {
      regsub {^XNOR2} $kind XOR2 kind
    } elseif {[string match XOR2* $kind]} {
      regsub {^XOR2} $kind XNOR2 kind
    } else {
      error "$port: $kind is no XOR"
    }
  }
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $kind $::env(LANE_GATE_SIZE)_ASAP7_75t_SL kind
  $gate swapMaster [master $kind]
  $gate setPlacementStatus PLACED
  foreach flop $flops {
    set name [[$flop getMaster] getName]
    regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $name $::env(LANE_FLOP_SIZE)_ASAP7_75t_SL name
    $flop swapMaster [master $name]
    $flop setPlacementStatus PLACED
    split_output $flop $gate
  }
  return [list $gate $flops]
}

# an inverter or buffer that drives nothing, and those behind it that then
# drive nothing either
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      return
    }
    set input [[pin_of $cell A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# a flop of a lane drives its gate alone; its other loads (logic, the next
# scan flop) move behind a buffer beside it, so that lanes and forwarded
# clock see one load
proc split_output {flop gate} {
  set net [[pin_of $flop QN] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend others $iterm
    }
  }
  if {![llength $others]} {
    return
  }
  set name [string map {\\ {} [ _ ] _ . _ $ _} [$flop getName]]
  set buffer [odb::dbInst_create $::block [master $::env(LANE_SPLIT_BUFFER)] ${name}_split]
  set output [odb::dbNet_create $::block ${name}_others]
  [pin_of $buffer A] connect $net
  [pin_of $buffer Y] connect $output
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc match_lane_chains {} {
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^tx_lane\[\d+\]$} $name]} {
      lassign [lane_chain $name] gate flops
      lappend ::lane_gates $gate
      lappend ::lane_flops {*}$flops
    } elseif {$name eq "tx_fclk"} {
      lassign [lane_chain $name] gate flops
      lappend ::lane_gates $gate
      lappend ::forward_flops {*}$flops
    }
  }
  puts "lane chains: [llength $::lane_gates] gates, [llength $::lane_flops] lane flops, [llength $::forward_flops] forwarding flops"
}

# capture flops: the registers that a receive lane reaches through buffers
proc capture_flops {} {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^rx_lane\[\d+\]$} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            lappend flops $inst
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend next [[pin_of $inst Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

proc lane_branch_sinks {} {
  set branches {}
  if {[llength $::lane_flops]} {
    lappend branches tx_lane_clock tx_clk $::lane_flops
    lappend branches tx_forward_clock tx_clk90 $::forward_flops
  }
  set captures [capture_flops]
  if {[llength $captures]} {
    lappend branches rx_capture_clock rx_fclk $captures
  }
  return $branches
}

# a root buffer at the clock pin and leaves over equal runs of flops, ordered
# by x; the flops leave the tree that was built for their clock
proc build_branch {name clock flops} {
  set leaves [expr {max(1, ([llength $flops] + $::env(LANE_BRANCH_FANOUT) - 1) / $::env(LANE_BRANCH_FANOUT))}]
  set bterm [$::block findBTerm $clock]
  set source [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set root [odb::dbInst_create $::block [master $::env(LANE_BRANCH_ROOT)] ${name}_root]
  set trunk [odb::dbNet_create $::block ${name}_trunk]
  $trunk setSigType CLOCK
  [pin_of $root A] connect $source
  [pin_of $root Y] connect $trunk
  $root setLocation $pin_x [expr {max($pin_y, [[$::block getCoreArea] yMin])}]
  $root setPlacementStatus PLACED
  lappend ::branch_insts $root
  lappend ::branch_nets $trunk

  foreach extra [dict get $::branch_extra $name] {
    set index [llength $::branch_insts]
    set cell [odb::dbInst_create $::block [master $extra] ${name}_delay_$index]
    set net [odb::dbNet_create $::block ${name}_delayed_$index]
    $net setSigType CLOCK
    [pin_of $cell A] connect $trunk
    [pin_of $cell Y] connect $net
    $cell setLocation $pin_x [expr {max($pin_y, [[$::block getCoreArea] yMin])}]
    $cell setPlacementStatus PLACED
    lappend ::branch_insts $cell
    lappend ::branch_nets $net
    set trunk $net
  }

  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set per_leaf [expr {int(ceil(double([llength $ordered]) / $leaves))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $ordered [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    if {![llength $group]} {
      continue
    }
    set cell [odb::dbInst_create $::block [master $::env(LANE_BRANCH_LEAF)] ${name}_leaf_$leaf]
    set net [odb::dbNet_create $::block ${name}_$leaf]
    $net setSigType CLOCK
    [pin_of $cell A] connect $trunk
    [pin_of $cell Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      set clock_pin [pin_of $flop CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    lappend ::branch_insts $cell
    lappend ::branch_nets $net
  }
  puts "branch $name: [llength $flops] flops on $leaves leaves from $clock"
}

# tree buffers that the branches left without a load
proc remove_idle_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[pin_of $inst Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  puts "removed $removed idle clock buffers"
}

proc hold_lane_chains {} {
  set insts [concat $::lane_gates $::lane_buffers $::lane_flops $::forward_flops $::branch_insts]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach inst [concat $::lane_gates $::lane_flops $::forward_flops] {
    $inst setPlacementStatus FIRM
  }
  set nets $::branch_nets
  foreach gate [concat $::lane_gates $::lane_buffers] {
    lappend nets [[pin_of $gate Y] getNet]
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "held [llength $insts] lane cells and [llength $nets] nets"
}

# the chains and branches of a saved layout, found again by their pins and
# names, for the stages after the tree
proc find_lane_chains {} {
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^tx_lane\[\d+\]$} $name] && $name ne "tx_fclk"} {
      continue
    }
    set gate [lane_gate $name]
    lappend ::lane_gates $gate
    foreach input {A B} {
      set flop [[driver_of [[pin_of $gate $input] getNet]] getInst]
      if {$name eq "tx_fclk"} {
        lappend ::forward_flops $flop
      } else {
        lappend ::lane_flops $flop
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[regexp {^(tx_lane_clock|tx_forward_clock|rx_capture_clock)_} [$inst getName]]} {
      lappend ::branch_insts $inst
      lappend ::branch_nets [[pin_of $inst Y] getNet]
    }
  }
}
