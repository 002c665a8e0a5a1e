# one corner and one mode of a stage, with the clocks as built: slack by
# group and, in the functional mode, the lanes and the arrivals at the clock
# pins
set clock_tree_built 1
set flow_input $::env(REPORT_DEF)
source flow/load.tcl
source flow/cts_branches.tcl

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set prefix $out/reports/$::env(REPORT_STAGE)_$corner

if {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${prefix}_$mode.spef
  read_spef ${prefix}_$mode.spef
  file delete ${prefix}_$mode.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

# the constraints again after the wires, as sign-off reads them
read_sdc $::env(SDC_FILE)

set figures [open ${prefix}_$mode.figures w]
foreach {side kind} {max setup min hold} {
  report_checks -path_delay $side -sort_by_slack -group_path_count 5000 -format end > ${prefix}_${mode}_${kind}_ends.txt
  puts $figures "${mode}_${kind}_wns_ps [format %.1f [sta::worst_slack -$side]]"
}
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded > ${prefix}_${mode}_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded > ${prefix}_${mode}_hold.txt
if {$mode ne "func"} {
  close $figures
  puts [exec cat ${prefix}_$mode.figures]
  exit
}

# arrival of the rising clock at a register's clock pin, latest, derated,
# counted from its clock's pin
proc arrival {inst clock} {
  set pin [get_pins [$inst getName]/CLK]
  return [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports $clock] arrival_max_rise]}]
}

proc spread {name clock insts} {
  set values {}
  foreach inst $insts {
    if {[catch {arrival $inst $clock} value] || $value eq "" || $value eq "INF"} {
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $::figures [format "%s_registers %d" $name [llength $values]]
  puts $::figures [format "%s_latency_min_ps %.1f" $name $low]
  puts $::figures [format "%s_latency_max_ps %.1f" $name $high]
  puts $::figures [format "%s_latency_mean_ps %.1f" $name $mean]
  puts $::figures [format "%s_from_mean_ps %.1f" $name [expr {max($high - $mean, $mean - $low)}]]
}

# registers behind the pins that a pattern names, through logic
proc port_registers {pattern direction} {
  set found {}
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

set port_regs {}
foreach pattern {dn_* up_* cr_*} {
  lappend port_regs {*}[port_registers $pattern INPUT] {*}[port_registers $pattern OUTPUT]
}
spread port_core core_clk [lsort -unique $port_regs]

foreach clock {core_clk tx_clk tx_clk90 rx_fclk ring_clk} {
  set insts {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  spread $clock $clock $insts
}

# the lane flops by the gate that they drive
set lanes {}
set forward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^tx_lane\[\d+\]$} $name] || $name eq "tx_fclk"} {
    set gate [lane_gate $name]
    foreach input {A B} {
      set source [driver_of [[pin_of $gate $input] getNet]]
      if {$source ne "NULL" && [is_register [$source getInst]]} {
        if {$name eq "tx_fclk"} {
          lappend forward [$source getInst]
        } else {
          lappend lanes [$source getInst]
        }
      }
    }
  }
}
spread tx_lane_flops tx_clk $lanes
spread tx_forward_flops tx_clk90 $forward
spread rx_capture_flops rx_fclk [capture_flops]

# per-lane slack against the window at the pins
proc port_slack {direction port side} {
  with_output_to_variable text {report_checks -path_delay $side $direction $port -format end}
  if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path $direction [get_full_name $port]"
  }
  return $slack
}

set table [open ${prefix}_lanes.txt w]
puts $table [format "%-14s %10s %10s" lane setup_ps hold_ps]
foreach {pattern} {tx_lane rx_lane} {
  if {![llength [get_ports -quiet ${pattern}*]]} {
    continue
  }
  set worst_setup 1e9
  set worst_hold 1e9
  for {set bit 0} {$bit < 64} {incr bit} {
    set port [get_ports ${pattern}\[$bit\]]
    set direction [expr {$pattern eq "tx_lane" ? "-to" : "-from"}]
    set setup [port_slack $direction $port max]
    set hold [port_slack $direction $port min]
    puts $table [format "%-14s %10.1f %10.1f" ${pattern}\[$bit\] $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts $figures [format "%s_setup_ps %.1f" $pattern $worst_setup]
  puts $figures [format "%s_hold_ps %.1f" $pattern $worst_hold]
}
close $table

close $figures
puts [exec cat ${prefix}_$mode.figures]
