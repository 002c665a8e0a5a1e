# scan chains stitched by location, after the first global placement

set scan_band [um 10]

proc scan_ports {direction} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^scan_${direction}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      dict set found $bit $bterm
    }
  }
  return $found
}

# a net that a tie cell drives, straight or through buffers and inverters
proc is_constant {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# the level's own chains use scan inputs that drive nothing yet and scan
# outputs that a constant drives
proc free_scan_bits {} {
  set bits {}
  set outputs [scan_ports out]
  dict for {bit bterm} [scan_ports in] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      continue
    }
    set out_net [[dict get $outputs $bit] getNet]
    if {$out_net eq "NULL" || [llength [$out_net getITerms]] == 0 || [is_constant $out_net]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the flop that alone reads this flop's output, straight or through one
# buffer or inverter, and the net at its data pin
proc successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[is_scan_flop $next] && [[$load getMTerm] getName] eq "D"} {
    return [list $next $net]
  }
  set master [[$next getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    return {}
  }
  set out_net NULL
  foreach iterm [$next getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$out_net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
    return [list [$load getInst] $out_net]
  }
  return {}
}

# clock domain of each flop; the two transmit clocks count as one
set domain_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated]} {
    continue
  }
  set domain [string map {tx_clk90 tx_clk} $name]
  foreach edge {rise fall} {
    foreach cell [all_registers -cells -${edge}_clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {[is_scan_flop $inst]} {
        dict set domain_of [$inst getName] [list $domain $edge]
      }
    }
  }
}

# pipes: runs of flops that stay in this order in a chain; a flop whose
# output feeds only the next flop's data pin (a synchronizer stage or a
# pipeline stage) keeps that flop as its successor, whose scan input then
# takes the net of its data pin, so no synchronizer stage drives anything but
# the next stage and no chain ends on a first stage
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set next_of [dict create]
set has_previous [dict create]
foreach inst $flops {
  set link [successor $inst]
  if {$link ne {}} {
    lassign $link next net
    dict set next_of [$inst getName] [list $next $net]
    dict set has_previous [$next getName] 1
  }
}

set units [dict create]
set covered [dict create]

proc add_pipe {inst} {
  global next_of covered units domain_of
  set name [$inst getName]
  set pipe [list [list $inst NULL]]
  dict set covered $name 1
  while {[dict exists $next_of $name]} {
    lassign [dict get $next_of $name] next net
    set name [$next getName]
    if {[dict exists $covered $name]} {
      break
    }
    dict set covered $name 1
    lappend pipe [list $next $net]
  }
  set key {core_clk rise}
  if {[dict exists $domain_of [$inst getName]]} {
    set key [dict get $domain_of [$inst getName]]
  }
  dict lappend units [lindex $key 0] [list [lindex $key 1] $pipe]
}

foreach inst $flops {
  if {![dict exists $has_previous [$inst getName]]} {
    add_pipe $inst
  }
}
# a loop of pipes, such as a ring of flops, is cut at any of its flops
foreach inst $flops {
  if {![dict exists $covered [$inst getName]]} {
    add_pipe $inst
  }
}

# every chain takes an equal share of the other domains' flops first and of
# the core flops last, so that each chain ends on a core_clk flop, as the
# constraints time the scan outputs; in shift mode one test clock drives
# every root, and falling-edge flops lead each chain
proc serpentine_key {unit} {
  set inst [lindex $unit 1 0 0]
  set box [$inst getBBox]
  set band [expr {[$box yMin] / $::scan_band}]
  set x [$box xMin]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

proc compare_units {a b} {
  lassign [serpentine_key $a] band_a x_a
  lassign [serpentine_key $b] band_b x_b
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

proc unit_size {unit} {
  return [llength [lindex $unit 1]]
}

# cuts a list of units into so many runs of about equal flop counts
proc share_out {ordered count} {
  set total 0
  foreach unit $ordered {
    incr total [unit_size $unit]
  }
  set groups {}
  set group {}
  set size 0
  foreach unit $ordered {
    lappend group $unit
    incr size [unit_size $unit]
    if {$size >= double($total) * ([llength $groups] + 1) / $count && [llength $groups] < $count - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  while {[llength $groups] < $count} {
    lappend groups {}
  }
  return $groups
}

set bits [free_scan_bits]
set chains [llength $bits]
if {$chains == 0} {
  error "scan: no free scan port pair"
}
set core_units {}
set other_units {}
foreach domain [lsort [dict keys $units]] {
  foreach unit [dict get $units $domain] {
    if {$domain eq "core_clk"} {
      lappend core_units $unit
    } else {
      lappend other_units [linsert $unit 0 $domain]
    }
  }
}
set other_ordered {}
foreach domain [lsort [dict keys $units]] {
  set same {}
  foreach unit $other_units {
    if {[lindex $unit 0] eq $domain} {
      lappend same [lrange $unit 1 end]
    }
  }
  lappend other_ordered {*}[lsort -command compare_units $same]
}
set other_groups [share_out $other_ordered $chains]
set core_groups [share_out [lsort -command compare_units $core_units] $chains]

set scan_in [scan_ports in]
set scan_out [scan_ports out]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set falling {}
  set rising {}
  foreach unit [concat [lindex $other_groups $chain] [lindex $core_groups $chain]] {
    if {[lindex $unit 0] eq "fall"} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  set bit [lindex $bits $chain]
  set previous [[dict get $scan_in $bit] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    [dict get $scan_in $bit] connect $previous
  }
  set length 0
  set last {}
  foreach unit [concat $falling $rising] {
    foreach element [lindex $unit 1] {
      lassign $element inst data_net
      set si [$inst findITerm SI]
      $si disconnect
      if {$data_net ne "NULL"} {
        $si connect $data_net
      } else {
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      set last $inst
      incr length
    }
  }

  # the last flop's output becomes the scan output
  set port [dict get $scan_out $bit]
  if {[$port getNet] ne "NULL"} {
    $port disconnect
  }
  $port connect $previous
  set last_domain core_clk
  if {[dict exists $domain_of [$last getName]]} {
    set last_domain [lindex [dict get $domain_of [$last getName]] 0]
  }
  lappend report "scan_in\[$bit\] $length flops, [llength $falling] falling-edge runs first, ends on $last_domain"
}

# tie cells and buffers that the old scan outputs leave without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" ||
          ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0))} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
        break
      }
    }
  }
}

set handle [open $out/reports/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
puts "scan: [llength $report] chains stitched"
