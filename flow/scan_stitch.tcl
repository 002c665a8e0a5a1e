# scan chains stitched by location, after the first global placement

set db [ord::get_db]
set column_width [um 6]
set lane_pitch [um 2]
set direct_reach [um 100]
set core_domain core_clk
set lockup_master DLLx1_ASAP7_75t_R
set leaf_buffer BUFx4_ASAP7_75t_R
set trunk_buffer BUFx8_ASAP7_75t_R
set leaf_fanout 24
set trunk_fanout 12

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

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.0f [expr {double($value) / $::dbu}]]
}

# instance names of the synchronizers, read from the RTL
proc synchronizer_names {} {
  set names [dict create]
  foreach path $::env(VERILOG_FILES) {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach found [regexp -all -inline -indices {\m(?:temari_sync|temari_reset_sync)\M} $text] {
      set rest [string trimleft [string range $text [expr {[lindex $found 1] + 1}] [expr {[lindex $found 1] + 400}]]]
      if {[string index $rest 0] eq "#"} {
        set depth 0
        for {set position 1} {$position < [string length $rest]} {incr position} {
          set char [string index $rest $position]
          if {$char eq "("} {
            incr depth
          } elseif {$char eq ")"} {
            incr depth -1
            if {$depth == 0} {
              break
            }
          }
        }
        set rest [string range $rest [expr {$position + 1}] end]
      }
      if {[regexp {^\s*([A-Za-z_]\w*)\s*\(} $rest -> name]} {
        dict set names $name 1
      }
    }
  }
  if {[dict size $names] == 0} {
    error "scan: no synchronizer instance found in the RTL"
  }
  return $names
}

# stage and bit of a synchronizer flop, or nothing
proc synchronizer_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*)\.stage\[(\d+)\](?:\[(\d+)\])?(?:\$.*)?$} $name -> parent stage bit]} {
    return {}
  }
  if {![dict exists $::synchronizers [lindex [split $parent .] end]]} {
    return {}
  }
  return [list $parent $stage $bit]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the flop that alone reads this flop's output, straight or through one
# buffer or inverter, with the net at its data pin and the inversions between
proc successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set loads [signal_loads $net]
  if {[llength $loads] != 1} {
    return {}
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[is_scan_flop $next] && [[$load getMTerm] getName] eq "D"} {
    return [list $next $net 0]
  }
  set master [[$next getMaster] getName]
  if {[string match BUF* $master]} {
    set invert 0
  } elseif {[string match INV* $master]} {
    set invert 1
  } else {
    return {}
  }
  set out_net [driven_net $next]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    return {}
  }
  set loads [signal_loads $out_net]
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
    return [list [$load getInst] $out_net $invert]
  }
  return {}
}

# clock domain and edge of each flop
set domain_of [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach cell [all_registers -cells -${edge}_clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
        dict set domain_of [$inst getName] [list $name $edge]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    if {![dict exists $domain_of [$inst getName]]} {
      error "scan: [$inst getName] has no clock"
    }
  }
}

# pipes: runs of flops that stay in this order. Synchronizer stages follow
# each other, so that no chain ends on a first stage and the scan input of a
# later stage takes the stage before it. A flop whose output feeds only the
# next flop's data pin, in the same domain and on the same edge, keeps that
# flop as its successor, whose scan input then shares the data pin's net.
set synchronizers [synchronizer_names]
set stage_flop [dict create]
foreach inst $flops {
  set stage [synchronizer_stage $inst]
  if {$stage ne {}} {
    dict set stage_flop $stage $inst
  }
}

set next_of [dict create]
set has_previous [dict create]
set synchronizer_stages 0
dict for {stage inst} $stage_flop {
  lassign $stage parent number bit
  set later [list $parent [expr {$number + 1}] $bit]
  if {![dict exists $stage_flop $later]} {
    continue
  }
  set next [dict get $stage_flop $later]
  if {[dict get $domain_of [$inst getName]] ne [dict get $domain_of [$next getName]]} {
    error "scan: synchronizer stages [$inst getName] and [$next getName] differ in clock"
  }
  set link [successor $inst]
  if {$link ne {} && [lindex $link 0] eq $next} {
    dict set next_of [$inst getName] $link
  } else {
    dict set next_of [$inst getName] [list $next [[$inst findITerm QN] getNet] 0]
  }
  dict set has_previous [$next getName] 1
  incr synchronizer_stages
}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $next_of $name]} {
    continue
  }
  set link [successor $inst]
  if {$link eq {}} {
    continue
  }
  set next [lindex $link 0]
  if {[dict exists $has_previous [$next getName]]
      || [dict get $domain_of $name] ne [dict get $domain_of [$next getName]]} {
    continue
  }
  dict set next_of $name $link
  dict set has_previous [$next getName] 1
}

# units: each pipe with its domain, edge, place and flops, every flop with
# the net that its scan input takes inside the pipe and the inversions on it
set units {}
set covered [dict create]
proc add_unit {inst} {
  global next_of covered domain_of units unit_domain unit_edge unit_x unit_y unit_size unit_elements
  set name [$inst getName]
  set elements [list [list $inst NULL 0]]
  dict set covered $name 1
  while {[dict exists $next_of $name]} {
    lassign [dict get $next_of $name] next net invert
    set name [$next getName]
    if {[dict exists $covered $name]} {
      break
    }
    dict set covered $name 1
    lappend elements [list $next $net $invert]
  }
  set id [llength $units]
  lappend units $id
  lassign [dict get $domain_of [$inst getName]] unit_domain($id) unit_edge($id)
  lassign [box_center [$inst getBBox]] unit_x($id) unit_y($id)
  set unit_size($id) [llength $elements]
  set unit_elements($id) $elements
}
foreach inst $flops {
  if {![dict exists $has_previous [$inst getName]]} {
    add_unit $inst
  }
}
# a loop of pipes, such as a ring of flops, is cut at any of its flops
foreach inst $flops {
  if {![dict exists $covered [$inst getName]]} {
    add_unit $inst
  }
}

# which side the scan pins are on: chains run out from it and back
set scan_in [scan_ports in]
set scan_out [scan_ports out]
set core [$block getCoreArea]
set pin_x 0
dict for {bit bterm} $scan_in {
  incr pin_x [lindex [box_center [$bterm getBBox]] 0]
}
set pin_x [expr {$pin_x / max(1, [dict size $scan_in])}]
set side [expr {$pin_x <= ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]

# orders units as a loop that leaves the pin side along the lower half of
# each column and returns along the upper half
proc order_loop {ids} {
  global unit_x unit_y column_width side
  if {[llength $ids] == 0} {
    return {}
  }
  set columns [dict create]
  foreach id $ids {
    dict lappend columns [expr {int(floor($side * $unit_x($id) / double($column_width)))}] $id
  }
  set keys [lsort -integer [dict keys $columns]]
  set out {}
  set back {}
  set turn 0
  foreach key $keys {
    set rows {}
    foreach id [dict get $columns $key] {
      lappend rows [list $id $unit_y($id)]
    }
    set rows [lsort -integer -index 1 $rows]
    set half [expr {([llength $rows] + 1) / 2}]
    set lower [lrange $rows 0 [expr {$half - 1}]]
    set upper [lrange $rows $half end]
    if {$turn % 2} {
      set lower [lreverse $lower]
      set upper [lreverse $upper]
    }
    incr turn
    foreach row $lower {
      lappend out [lindex $row 0]
    }
    set column {}
    foreach row $upper {
      lappend column [lindex $row 0]
    }
    set back [linsert $back 0 {*}$column]
  }
  return [concat $out $back]
}

# orders units along x, from one end to the other, snaking in y
proc order_run {ids direction} {
  global unit_x unit_y column_width
  set columns [dict create]
  foreach id $ids {
    dict lappend columns [expr {int(floor($direction * $unit_x($id) / double($column_width)))}] $id
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [dict keys $columns]] {
    set rows {}
    foreach id [dict get $columns $key] {
      lappend rows [list $id $unit_y($id)]
    }
    set rows [lsort -integer -index 1 $rows]
    if {$turn % 2} {
      set rows [lreverse $rows]
    }
    incr turn
    foreach row $rows {
      lappend order [lindex $row 0]
    }
  }
  return $order
}

proc by_place {ids} {
  global unit_x unit_y
  set keyed {}
  foreach id $ids {
    lappend keyed [list $id $unit_y($id) $unit_x($id)]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend sorted [lindex $entry 0]
  }
  return $sorted
}

proc sum_sizes {ids} {
  global unit_size
  set total 0
  foreach id $ids {
    incr total $unit_size($id)
  }
  return $total
}

# chains of the level's own flops
set own_bits [free_scan_bits]
set slots {}
foreach bit $own_bits {
  lappend slots [dict create bit $bit kind own \
    start [box_center [[dict get $scan_in $bit] getBBox]] \
    end [box_center [[dict get $scan_out $bit] getBBox]] \
    block_flops 0 block_cycles 0 block_inverted 0 through {}]
}

# chains of a block (a port at the top): the block's chain runs from the
# level's scan input to the block's pin, and from the block's scan output
# back to the level's pin through a tail of the level's own flops, unless
# the two pins are close
proc block_chains {master} {
  foreach lef $::env(BLOCK_LEFS) {
    if {[file rootname [file tail $lef]] eq $master} {
      set path [file join [file dirname [file dirname $lef]] reports scan_chains.txt]
      if {![file exists $path]} {
        error "scan: no chain report for block $master ($path)"
      }
      set chains [dict create]
      set handle [open $path]
      foreach line [split [read $handle] "\n"] {
        if {$line eq ""} {
          continue
        }
        if {![regexp {^scan_in\[(\d+)\] scan_out\[(\d+)\] (.*)$} $line -> bit out_bit fields]
            || $bit != $out_bit || [llength $fields] % 2} {
          close $handle
          error "scan: unread line in $path: $line"
        }
        dict set chains $bit $fields
      }
      close $handle
      return $chains
    }
  }
  error "scan: no LEF for block $master"
}

# the pin that drives a net through repeaters, and the inversions on the way
proc driver_through_repeaters {net} {
  set invert 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $invert]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    } elseif {[string match INV* $master]} {
      set invert [expr {!$invert}]
      set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    } else {
      return [list $driver $invert]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set block_reports [dict create]
set block_bits {}
dict for {bit port} $scan_out {
  if {$bit in $own_bits || [$port getNet] eq "NULL"} {
    continue
  }
  set found [driver_through_repeaters [$port getNet]]
  if {$found eq {}} {
    continue
  }
  lassign $found iterm out_invert
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
    continue
  }
  set in_pin [$inst findITerm "scan_in\[$chain\]"]
  set in_found [expr {$in_pin eq "NULL" ? {} : [driver_through_repeaters [$in_pin getNet]]}]
  if {$in_found eq {} || [lindex $in_found 0] ne [$block findBTerm "scan_in\[$bit\]"]} {
    error "scan: scan_out\[$bit\] comes from [$inst getName] chain $chain, but scan_in\[$bit\] does not reach it"
  }
  set name [$master getName]
  if {![dict exists $block_reports $name]} {
    dict set block_reports $name [block_chains $name]
  }
  if {![dict exists $block_reports $name $chain]} {
    error "scan: block $name reports no chain $chain"
  }
  set fields [dict get $block_reports $name $chain]
  if {[dict get $fields last] ne "$core_domain/rise"} {
    error "scan: chain $chain of $name ends on [dict get $fields last]"
  }
  set start [box_center [$iterm getBBox]]
  set end [box_center [$port getBBox]]
  set kind [expr {[distance $start $end] > $direct_reach ? "tail" : "direct"}]
  # a tail starts at the block's pin, so only a direct chain keeps the
  # inversions on the way out
  set inverted [expr {([dict get $fields inverted] + [lindex $in_found 1] + ($kind eq "direct" ? $out_invert : 0)) % 2}]
  lappend slots [dict create bit $bit kind $kind start $start end $end iterm $iterm \
    block_flops [dict get $fields flops] block_cycles [dict get $fields cycles] \
    block_inverted $inverted through "[$inst getName]/scan_in\[$chain\]"]
  lappend block_bits $bit
}
if {[llength $own_bits] == 0} {
  error "scan: no free scan port pair"
}
dict for {bit port} $scan_out {
  if {$bit ni $own_bits && $bit ni $block_bits} {
    error "scan: scan_out\[$bit\] is neither free nor a block's scan output"
  }
}

# lengths: every chain as long as the others, blocks' flops counted
set own_flops [sum_sizes $units]
set outside 0
set sharing 0
foreach slot $slots {
  if {[dict get $slot kind] ne "direct"} {
    incr outside [dict get $slot block_flops]
    incr sharing
  }
}
set target [expr {int(ceil(double($own_flops + $outside) / $sharing))}]
set tail_flops 0
for {set index 0} {$index < [llength $slots]} {incr index} {
  set slot [lindex $slots $index]
  if {[dict get $slot kind] eq "tail"} {
    set quota [expr {max(0, $target - [dict get $slot block_flops])}]
    dict set slot quota $quota
    incr tail_flops $quota
    lset slots $index $slot
  }
}
set own_share [expr {$own_flops - $tail_flops}]
set own_count [llength $own_bits]
for {set index 0} {$index < [llength $slots]} {incr index} {
  set slot [lindex $slots $index]
  if {[dict get $slot kind] eq "own"} {
    set rank [lsearch $own_bits [dict get $slot bit]]
    dict set slot quota [expr {$own_share / $own_count + ($rank < $own_share % $own_count)}]
    lset slots $index $slot
  }
}

# core flops on a grid, to be picked by place
set taken [dict create]
set grid_size [um 10]
set grid [dict create]
foreach id $units {
  if {$unit_domain($id) eq $core_domain && $unit_edge($id) eq "rise"} {
    dict lappend grid [list [expr {$unit_x($id) / $grid_size}] [expr {$unit_y($id) / $grid_size}]] $id
  }
}

proc nearest_free {x y} {
  global grid grid_size taken unit_x unit_y
  set cx [expr {$x / $grid_size}]
  set cy [expr {$y / $grid_size}]
  set best {}
  set best_distance 0
  for {set ring 0} {$ring < 400} {incr ring} {
    if {$best ne {} && ($ring - 1) * $grid_size > $best_distance} {
      break
    }
    set cells {}
    if {$ring == 0} {
      lappend cells [list $cx $cy]
    } else {
      for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
        lappend cells [list $gx [expr {$cy - $ring}]] [list $gx [expr {$cy + $ring}]]
      }
      for {set gy [expr {$cy - $ring + 1}]} {$gy < $cy + $ring} {incr gy} {
        lappend cells [list [expr {$cx - $ring}] $gy] [list [expr {$cx + $ring}] $gy]
      }
    }
    foreach cell $cells {
      if {![dict exists $grid $cell]} {
        continue
      }
      foreach id [dict get $grid $cell] {
        if {[dict exists $taken $id]} {
          continue
        }
        set here [expr {abs($unit_x($id) - $x) + abs($unit_y($id) - $y)}]
        if {$best eq {} || $here < $best_distance} {
          set best $id
          set best_distance $here
        }
      }
    }
  }
  return $best
}

# chain ends: the core flop nearest each scan pin, so that every chain
# starts and ends beside its pins; a tail starts at the flop nearest its
# block's pin
set head_cap [dict create]
set end_cap [dict create]
for {set index 0} {$index < [llength $slots]} {incr index} {
  set slot [lindex $slots $index]
  set kind [dict get $slot kind]
  if {$kind eq "direct"} {
    continue
  }
  foreach {caps place} [list end_cap [dict get $slot end] head_cap [dict get $slot start]] {
    set id [nearest_free {*}$place]
    if {$id eq {}} {
      error "scan: no free core flop near the pins of scan_out\[[dict get $slot bit]\]"
    }
    dict set taken $id 1
    dict set $caps $index $id
  }
}

# tails: core flops picked along a lane above the blocks, one lane a tail,
# and run from the block's pin towards the level's
set lane_base 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_base [expr {max($lane_base, [[$inst getBBox] yMax])}]
  }
}
set lane 0
for {set index 0} {$index < [llength $slots]} {incr index} {
  set slot [lindex $slots $index]
  if {[dict get $slot kind] ne "tail"} {
    continue
  }
  set first [dict get $head_cap $index]
  set last [dict get $end_cap $index]
  set quota [expr {[dict get $slot quota] - $unit_size($first) - $unit_size($last)}]
  set from_x [lindex [dict get $slot start] 0]
  set to_x [lindex [dict get $slot end] 0]
  set lane_y [expr {$lane_base + round(($lane + 0.5) * $lane_pitch)}]
  incr lane
  set picked {}
  set count 0
  while {$count < $quota} {
    set x [expr {round($from_x + ($to_x - $from_x) * ($count + 0.5) / $quota)}]
    set id [nearest_free $x $lane_y]
    if {$id eq {}} {
      error "scan: no free core flop for the tail of scan_out\[[dict get $slot bit]\]"
    }
    dict set taken $id 1
    lappend picked $id
    incr count $unit_size($id)
  }
  set run [concat [list $first] [order_run $picked [expr {$to_x < $from_x ? -1 : 1}]] [list $last]]
  dict set slot pieces [list [list $core_domain rise $run]]
  lset slots $index $slot
}

# own chains: every chain ends on core flops, as the constraints time the
# scan outputs on the core clock. A domain with falling-edge flops starts a
# chain, since a falling-edge flop after a rising-edge one would hold no bit
# of its own.
set free_units [dict create]
foreach id $units {
  if {![dict exists $taken $id]} {
    dict lappend free_units $unit_domain($id) $id
  }
}
set domains {}
dict for {domain ids} $free_units {
  if {$domain eq $core_domain} {
    continue
  }
  set falling 0
  foreach id $ids {
    if {$unit_edge($id) eq "fall"} {
      incr falling
    }
  }
  lappend domains [list $domain [expr {$falling > 0}] [sum_sizes $ids]]
}
set domains [lsort -integer -decreasing -index 2 $domains]
set domains [lsort -integer -decreasing -index 1 $domains]
if {[dict exists $free_units $core_domain]} {
  foreach id [dict get $free_units $core_domain] {
    if {$unit_edge($id) ne "rise"} {
      error "scan: falling-edge flops on $core_domain are not provided for"
    }
  }
}

set own_slots {}
for {set index 0} {$index < [llength $slots]} {incr index} {
  if {[dict get [lindex $slots $index] kind] eq "own"} {
    lappend own_slots $index
  }
}
set pieces [dict create]
set used [dict create]
foreach index $own_slots {
  dict set pieces $index {}
  dict set used $index [expr {$unit_size([dict get $head_cap $index]) + $unit_size([dict get $end_cap $index])}]
}
proc room {index} {
  global slots used
  set quota [dict get [lindex $slots $index] quota]
  return [expr {$quota - int(ceil(0.05 * $quota)) - [dict get $used $index]}]
}

proc split_edges {ids} {
  global unit_edge
  set fall {}
  set rise {}
  foreach id [by_place $ids] {
    if {$unit_edge($id) eq "fall"} {
      lappend fall $id
    } else {
      lappend rise $id
    }
  }
  return [list $fall $rise]
}

# core flops in slabs by place, each chain filled to its quota
proc fill_core {} {
  global free_units core_domain own_slots slots used unit_size
  set core_ids [by_place [expr {[dict exists $free_units $core_domain] ? [dict get $free_units $core_domain] : {}}]]
  set filled [dict create]
  set next 0
  for {set position 0} {$position < [llength $own_slots]} {incr position} {
    set index [lindex $own_slots $position]
    set quota [dict get [lindex $slots $index] quota]
    set count [dict get $used $index]
    set last [expr {$position == [llength $own_slots] - 1}]
    dict set filled $index {}
    while {$next < [llength $core_ids]} {
      set id [lindex $core_ids $next]
      if {!$last && $count + $unit_size($id) > $quota} {
        break
      }
      dict lappend filled $index $id
      incr count $unit_size($id)
      incr next
    }
  }
  return $filled
}

# domains with falling-edge flops, one after the other from the first chain
set position 0
foreach entry $domains {
  lassign $entry domain two_edges
  if {!$two_edges} {
    continue
  }
  if {$position < [llength $own_slots] && [dict get $pieces [lindex $own_slots $position]] ne {}} {
    incr position
  }
  lassign [split_edges [dict get $free_units $domain]] fall rise
  foreach edge {fall rise} {
    foreach id [set $edge] {
      while {$position < [llength $own_slots]} {
        set index [lindex $own_slots $position]
        if {$unit_size($id) <= [room $index] || [dict get $pieces $index] eq {}} {
          break
        }
        incr position
      }
      if {$position >= [llength $own_slots]} {
        error "scan: the flops outside $core_domain do not fit into [llength $own_slots] chains"
      }
      dict lappend pieces $index [list $domain $edge $id]
      dict incr used $index $unit_size($id)
    }
  }
}

# other domains go to the chains whose core flops lie nearest them
set provisional [fill_core]
foreach entry $domains {
  lassign $entry domain two_edges
  if {$two_edges} {
    continue
  }
  set ids [dict get $free_units $domain]
  set sum_x 0
  set sum_y 0
  foreach id $ids {
    incr sum_x $unit_x($id)
    incr sum_y $unit_y($id)
  }
  set x [expr {$sum_x / [llength $ids]}]
  set y [expr {$sum_y / [llength $ids]}]
  set ranked {}
  foreach index $own_slots {
    set best -1
    foreach id [dict get $provisional $index] {
      set here [expr {abs($unit_x($id) - $x) + abs($unit_y($id) - $y)}]
      if {$best < 0 || $here < $best} {
        set best $here
      }
    }
    if {$best >= 0} {
      lappend ranked [list $index $best]
    }
  }
  set ranked [lsort -integer -index 1 $ranked]
  foreach id [lindex [split_edges $ids] 1] {
    set placed 0
    foreach candidate $ranked {
      set index [lindex $candidate 0]
      if {$unit_size($id) <= [room $index]} {
        dict lappend pieces $index [list $domain rise $id]
        dict incr used $index $unit_size($id)
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "scan: the flops outside $core_domain do not fit into [llength $own_slots] chains"
    }
  }
}

dict for {index ids} [fill_core] {
  foreach id $ids {
    dict lappend pieces $index [list $core_domain rise $id]
  }
}

# each piece of a domain and edge is ordered as a loop from the pin side. A
# domain with falling-edge flops leads its chain, and the head cap then
# joins the core flops. Every other domain is spliced into the core loop
# beside the core flop nearest its loop's start, so that both crossings are
# short.
proc nearest_in {ids id} {
  global unit_x unit_y
  set best 0
  set best_distance -1
  for {set position 0} {$position < [llength $ids]} {incr position} {
    set other [lindex $ids $position]
    set here [expr {abs($unit_x($other) - $unit_x($id)) + abs($unit_y($other) - $unit_y($id))}]
    if {$best_distance < 0 || $here < $best_distance} {
      set best $position
      set best_distance $here
    }
  }
  return $best
}

foreach index $own_slots {
  set groups {}
  set order {}
  foreach entry [dict get $pieces $index] {
    lassign $entry domain edge id
    set key [list $domain $edge]
    if {$key ni $order} {
      lappend order $key
    }
    dict lappend groups $key $id
  }
  set lead {}
  set spliced {}
  set core_ids [list [dict get $head_cap $index]]
  foreach key $order {
    lassign $key domain edge
    set ids [dict get $groups $key]
    if {$domain eq $core_domain} {
      lappend core_ids {*}$ids
    } elseif {$edge eq "fall" || ($lead ne {} && [lindex $lead 0 0] eq $domain)} {
      lappend lead [list $domain $edge [order_loop $ids]]
    } else {
      lappend spliced [list $domain $edge [order_loop $ids]]
    }
  }
  if {$lead ne {}} {
    set core_ids [order_loop $core_ids]
  } else {
    set core_ids [concat [list [lindex $core_ids 0]] [order_loop [lrange $core_ids 1 end]]]
  }
  set after [dict create]
  foreach piece $spliced {
    dict lappend after [nearest_in $core_ids [lindex $piece 2 0]] $piece
  }
  set ordered $lead
  set run {}
  for {set position 0} {$position < [llength $core_ids]} {incr position} {
    lappend run [lindex $core_ids $position]
    if {[dict exists $after $position]} {
      lappend ordered [list $core_domain rise $run] {*}[dict get $after $position]
      set run {}
    }
  }
  lappend run [dict get $end_cap $index]
  lappend ordered [list $core_domain rise $run]
  set slot [lindex $slots $index]
  dict set slot pieces $ordered
  lset slots $index $slot
}

# stitching: each flop's scan input takes the previous flop's output, or
# the net of its data pin inside a pipe. Where the chain passes to another
# clock after a rising-edge flop, a latch that is open while the previous
# clock is low holds the bit for half a cycle, so that skew between the two
# trees cannot make the next flop take it early.
set lockup [$db findMaster $lockup_master]
if {$lockup eq "NULL"} {
  error "scan: no $lockup_master"
}
set lockups 0
set report {}
set total_cycles {}
foreach slot $slots {
  set bit [dict get $slot bit]
  set kind [dict get $slot kind]
  set port [dict get $scan_out $bit]
  if {$kind eq "direct"} {
    set line "scan_in\[$bit\] scan_out\[$bit\] flops [dict get $slot block_flops] cycles [dict get $slot block_cycles]"
    append line " inverted [dict get $slot block_inverted] lockups 0 last $core_domain/rise through [dict get $slot through]"
    append line " own 0 in_um 0 out_um [microns [distance [dict get $slot start] [dict get $slot end]]] hop_um 0"
    lappend report [list $bit $line]
    lappend total_cycles [dict get $slot block_cycles]
    continue
  }
  if {$kind eq "tail"} {
    set previous [[dict get $slot iterm] getNet]
    set previous_key [list $core_domain rise]
    set previous_inst {}
    $port disconnect
  } else {
    set previous [[dict get $scan_in $bit] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      [dict get $scan_in $bit] connect $previous
    }
    set previous_key {}
    set previous_inst {}
  }
  set flops_here 0
  set inversions [dict get $slot block_inverted]
  set chain_lockups 0
  set longest 0
  set domains_here [dict create]
  set first {}
  foreach piece [dict get $slot pieces] {
    lassign $piece domain edge ids
    dict incr domains_here $domain [sum_sizes $ids]
    foreach id $ids {
      set key [list $domain $edge]
      if {$previous_key ne {} && $previous_key ne $key} {
        lassign $previous_key previous_domain previous_edge
        if {$edge eq "fall"} {
          error "scan: a falling-edge flop follows $previous_domain/$previous_edge in scan_out\[$bit\]"
        }
        if {$previous_domain ne $domain && $previous_edge eq "rise"} {
          if {$previous_inst eq {}} {
            error "scan: scan_out\[$bit\] crosses from a block into $domain"
          }
          set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
          set held [odb::dbNet_create $block "scan_held_$lockups"]
          [$latch findITerm D] connect $previous
          [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
          [$latch findITerm Q] connect $held
          lassign [box_center [$previous_inst getBBox]] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          set previous $held
          incr lockups
          incr chain_lockups
        }
      }
      foreach element $unit_elements($id) {
        lassign $element inst link invert
        set si [$inst findITerm SI]
        $si disconnect
        if {$link ne "NULL"} {
          $si connect $link
          incr inversions $invert
        } else {
          $si connect $previous
        }
        if {$first eq {}} {
          set first $inst
        } else {
          set hop [distance [box_center [$previous_inst getBBox]] [box_center [$inst getBBox]]]
          set longest [expr {max($longest, $hop)}]
        }
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        incr flops_here
        incr inversions
      }
      set previous_key $key
    }
  }
  if {$previous_inst eq {}} {
    error "scan: scan_out\[$bit\] has no flop"
  }
  set stage [synchronizer_stage $previous_inst]
  if {$stage ne {} && [dict exists $next_of [$previous_inst getName]]} {
    error "scan: scan_out\[$bit\] ends on synchronizer stage [$previous_inst getName]"
  }
  if {[$port getNet] ne "NULL"} {
    $port disconnect
  }
  $port connect $previous
  set flops_total [expr {$flops_here + [dict get $slot block_flops]}]
  set cycles [expr {$flops_here + [dict get $slot block_cycles]}]
  lappend total_cycles $cycles
  set last_place [box_center [$previous_inst getBBox]]
  set line "scan_in\[$bit\] scan_out\[$bit\] flops $flops_total cycles $cycles inverted [expr {$inversions % 2}]"
  append line " lockups $chain_lockups last [join $previous_key /]"
  if {$kind eq "tail"} {
    append line " through [dict get $slot through]"
  } else {
    append line " domains [join [lmap {domain count} $domains_here {expr {"$domain:$count"}}] +]"
  }
  append line " own $flops_here in_um [microns [distance [dict get $slot start] [box_center [$first getBBox]]]]"
  append line " out_um [microns [distance $last_place [dict get $slot end]]] hop_um [microns $longest]"
  lappend report [list $bit $line]
}

# every scan flop in exactly one chain
set stitched 0
foreach slot $slots {
  if {[dict get $slot kind] ne "direct"} {
    foreach piece [dict get $slot pieces] {
      incr stitched [sum_sizes [lindex $piece 2]]
    }
  }
}
if {$stitched != [llength $flops]} {
  error "scan: $stitched of [llength $flops] scan flops are in a chain"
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

# scan_en buffer tree: sinks split in halves across the longer side until
# a buffer's share is small, then the buffers themselves, level by level
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# the tree that the placer's repair may have started is taken out first, so
# that every sink hangs on one tree of known shape
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_cells {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net parity
  set pending [lrange $pending 0 end-1]
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend old_cells $inst
      lappend pending [list [driven_net $inst] [expr {$parity ^ [string match INV* $master]}]]
    } elseif {$parity} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lassign [box_center [$iterm getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach inst $old_cells {
  set net [driven_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $enable_net
}
set sink_count [llength $sinks]
set buffers 0
set levels 0
set fanout $leaf_fanout
set master [$db findMaster $leaf_buffer]
while {[llength $sinks] > $trunk_fanout} {
  set next_sinks {}
  foreach group [split_sinks $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]] {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_en_fanout_$buffers"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_sinks [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $next_sinks
  set fanout $trunk_fanout
  set master [$db findMaster $trunk_buffer]
  incr levels
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

set handle [open $out/reports/scan_chains.txt w]
foreach entry [lsort -integer -index 0 $report] {
  puts $handle [lindex $entry 1]
}
close $handle
set handle [open $out/reports/scan_enable.txt w]
puts $handle "sinks $sink_count"
puts $handle "old_tree_cells [llength $old_cells]"
puts $handle "buffers $buffers"
puts $handle "levels $levels"
puts $handle "root_fanout [llength $sinks]"
close $handle
set total_cycles [lsort -integer $total_cycles]
puts "scan: [llength $report] chains of [lindex $total_cycles 0] to [lindex $total_cycles end] cycles,\
  $lockups lockup latches, $synchronizer_stages synchronizer links,\
  scan_en tree of $buffers buffers in $levels levels"
