# clock arrivals at every register and macro at one corner, written as
# tables for the clock targets
source [file join [file dirname [info script]] load.tcl]

# nominal figures: no derates and no clock uncertainty
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set out $::env(TARGET_OUT)

# arrivals at a pin by clock edge: clock, edge, rise early and late, fall early and late
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock sign rise_early rise_late fall_early fall_late]} {
      error "report_arrival at [get_full_name $pin] gives the line '$line'"
    }
    lappend result [list $clock [expr {$sign eq "^" ? "rise" : "fall"}] $rise_early $rise_late $fall_early $fall_late]
  }
  return $result
}

proc cell_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# clocks
set handle [open $out/clocks.tsv w]
puts $handle "clock\tperiod_ps\trise_ps\tfall_ps\tgenerated\tsource"
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  set source [get_full_name [lindex [$clock sources] 0]]
  puts $handle "[get_name $clock]\t[get_property $clock period]\t[expr {$rise * 1e12}]\t[expr {$fall * 1e12}]\t[$clock is_generated]\t$source"
}
close $handle

# roots: arrivals at each clock's own port
set handle [open $out/roots.tsv w]
puts $handle "clock\tedge\trise_early\trise_late\tfall_early\tfall_late"
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  foreach entry [arrivals [lindex [$clock sources] 0]] {
    if {[lindex $entry 0] eq [get_name $clock]} {
      puts $handle [join $entry "\t"]
    }
  }
}
close $handle

# sinks: the clock pins of registers by triggering edge, and of macros
set handle [open $out/sinks.tsv w]
puts $handle "clock\tedge\tpin\tcell\tearly\tlate"
set count 0
array set written {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set found 0
      foreach entry [arrivals $pin] {
        lassign $entry entry_clock entry_edge rise_early rise_late fall_early fall_late
        if {$entry_clock ne $name || $entry_edge ne $edge} {
          continue
        }
        # behind an inverting tree the triggering edge reaches the pin falling
        if {$rise_late ne "---"} {
          puts $handle "$name\t$edge\t[get_full_name $pin]\t[cell_of $pin]\t$rise_early\t$rise_late"
        } else {
          puts $handle "$name\t$edge\t[get_full_name $pin]\t[cell_of $pin]\t$fall_early\t$fall_late"
        }
        set found 1
        set written([get_full_name $pin]) 1
        incr count
      }
      if {!$found} {
        error "no $edge arrival of $name at [get_full_name $pin]"
      }
    }
  }
}
foreach macro [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_clock] || [info exists written([get_full_name $pin])]} {
      continue
    }
    foreach entry [arrivals $pin] {
      lassign $entry entry_clock entry_edge rise_early rise_late
      if {$entry_edge eq "rise" && $rise_late ne "---"} {
        puts $handle "$entry_clock\trise\t[get_full_name $pin]\t[cell_of $pin]\t$rise_early\t$rise_late"
        incr count
      }
    }
  }
}
close $handle
puts "figure sinks $count"
