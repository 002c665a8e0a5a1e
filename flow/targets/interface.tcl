# lane transitions at the pins and receive margins of every port at one
# corner, with nominal delays: no derates and no clock uncertainty
source [file join [file dirname [info script]] load.tcl]

unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set out $::env(TARGET_OUT)
set valid $::env(TARGET_VALID_PS)

if {$level eq "temari_d2d"} {
  set groups {0 tx0 rx0 1 tx1 rx1 2 tx2 rx2 3 tx3 rx3}
} else {
  set groups {0 tx rx}
}

# arrivals at a pin by launching clock edge
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock sign rise_early rise_late fall_early fall_late]} {
      error "report_arrival at [get_full_name $pin] gives '$line'"
    }
    lappend rows [list $clock [expr {$sign eq "^" ? "rise" : "fall"}] $rise_early $rise_late $fall_early $fall_late]
  }
  return $rows
}

# transmit: the edges of tx_clk, every lane and the forwarded clock
set handle [open $out/clock_edges.tsv w]
puts $handle "clock\trise_ps\tfall_ps"
foreach clock [get_clocks {tx_clk tx_clk90}] {
  lassign [$clock waveform] rise fall
  puts $handle "[get_name $clock]\t[expr {$rise * 1e12}]\t[expr {$fall * 1e12}]"
}
close $handle

set handle [open $out/transmit.tsv w]
puts $handle "port\tlane\tclock\tedge\trise_early\trise_late\tfall_early\tfall_late"
foreach {port tx rx} $groups {
  set pins [list fclk [get_ports ${tx}_fclk]]
  for {set lane 0} {$lane < 64} {incr lane} {
    lappend pins $lane [get_ports ${tx}_lane\[$lane\]]
  }
  foreach {lane pin} $pins {
    foreach row [arrivals $pin] {
      puts $handle "$port\t$lane\t[join $row \t]"
    }
  }
}
close $handle

# receive: data valid from $valid ps before to $valid ps after each edge of
# the forwarded clock at the pins, captured on both edges
set inputs {}
foreach {port tx rx} $groups {
  set lanes [get_ports ${rx}_lane\[*\]]
  set clock [get_clocks ${rx}_fclk]
  set half [expr {[get_property $clock period] / 2}]
  set_input_delay -clock $clock -max [expr {$half - $valid}] $lanes
  set_input_delay -clock $clock -min $valid $lanes
  set_input_delay -clock $clock -clock_fall -max [expr {$half - $valid}] -add_delay $lanes
  set_input_delay -clock $clock -clock_fall -min $valid -add_delay $lanes
  lappend inputs {*}$lanes
}
set handle [open $out/receive.tsv w]
puts $handle "lane\tendpoint\tcheck\tclock\tedge\tslack_ps"
set count 0
foreach delay {max min} {
  foreach end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set input [get_full_name [lindex [[$end path] pins] end]]
    set capture [$end target_clk_edge]
    set edge [expr {[sta::ClockEdge_transition $capture] eq "^" ? "rise" : "fall"}]
    set clock [get_name [sta::ClockEdge_clock $capture]]
    puts $handle "$input\t[get_full_name [$end pin]]\t[$end check_role]\t$clock\t$edge\t[expr {[$end slack] * 1e12}]"
    incr count
  }
}
close $handle
puts "figure receive_ends $count"
