set flow_input $::env(OUT)/2_4_pdn.def
source flow/load.tcl

# port: transmit and receive registers in the band along the south edge,
# lane cells fixed in the rows under their pins
if {[info exists ::env(LINK_BAND_UM)]} {
  set core [$block getCoreArea]
  set band [odb::dbRegion_create $block link_band]
  odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [um $::env(LINK_BAND_UM)]}]
  $band setRegionType INCLUSIVE
  set group [odb::dbGroup_create $band link_band]
  set link_clocks [get_clocks -quiet {tx_clk tx_clk90 rx_fclk}]
  set members 0
  foreach cell [all_registers -cells -clock $link_clocks] {
    $group addInst [sta::sta_to_db_inst $cell]
    incr members
  }
  puts "link band: $members registers"
}
if {[file exists $out/3_lanes.tcl]} {
  source $out/3_lanes.tcl
}

# top: one buffer of one kind on every south pin that is wired straight to a
# block's pin, fixed in the lane band under the pin, so that every lane and
# forwarded clock has the same stub; repairs must leave them as they are
if {[info exists ::env(LANE_BUFFER)]} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(LANE_BUFFER)]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$core yMin] + $row_height} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    if {$net eq "NULL" || [$pin yMin] != [$die yMin] || [llength [$net getITerms]] != 1
        || [string match *_rst_n [$bterm getName]]} {
      continue
    }
    if {![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
      continue
    }
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {[$core xMin] + round(($centre - [$master getWidth] / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    for {set step 0} {$step < 40} {incr step} {
      set trial [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      set free 1
      foreach span $taken {
        if {$trial < [lindex $span 1] && $trial + [$master getWidth] > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      error "no room for a lane buffer under [$bterm getName]"
    }
    set buffer [insert_buffer -buffer_cell $::env(LANE_BUFFER) -net [$net getName] \
      -buffer_name lane_buffer -net_name lane_stub]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation $trial [$core yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $trial [expr {$trial + [$master getWidth]}]]
    set_dont_touch [list [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        set_dont_touch [list [[$iterm getNet] getName]]
      }
    }
    incr buffers
  }
  puts "lane buffers: $buffers"
}

# the level's own trunks and regions
if {[file exists flow/place_$::env(DESIGN_NAME).tcl]} {
  source flow/place_$::env(DESIGN_NAME).tcl
}

flow_hook before_place
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# a level's own steps, once the scan chains are in and ahead of repair
if {[info exists ::env(PLACE_LEVEL_SCRIPT)]} {
  source $::env(PLACE_LEVEL_SCRIPT)
}

# nets that the level keeps on given layers (flow/nets_LEVEL.tcl), set by
# the router's own command in a hook
if {[file exists flow/nets_$::env(DESIGN_NAME).tcl]} {
  source flow/nets_$::env(DESIGN_NAME).tcl
  set layer_nets [layer_nets]
  set layer_nets_done 0
  flow_hook net_layers
  if {!$layer_nets_done} {
    error "no layers set for the level's nets: the hook net_layers is missing for this router"
  }
}

estimate_parasitics -placement
repair_design

# the top's one-cycle hops across the storage row need sized repeaters, not
# only the slew repair above
if {[info exists ::env(PLACE_REPAIR_TIMING)]} {
  flow_hook before_place_repair
  repair_timing -setup -skip_pin_swap
}
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $out/reports/3_place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 2000 -format end > $out/reports/3_place_setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $out/reports/3_place_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place_electrical.txt
write_figures 3_place

write_def $out/3_place.def
write_verilog $out/3_place.v
