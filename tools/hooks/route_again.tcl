# the repaired netlist routed again in full, kept only where it leaves fewer
# tracks over the reserved share than the incremental update did
proc overflow_tracks {text} {
  set tracks 0
  foreach {all count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
  }
  return $tracks
}

proc report_text {path} {
  if {![file exists $path]} {
    error "no congestion report at $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set report $::route_again_report
set kept_text [report_text $report]
set incremental [overflow_tracks $kept_text]
begin_trial
global_route {*}$::route_args
set again [overflow_tracks [report_text $report]]
if {$again < $incremental} {
  end_trial -keep
  puts "global route again: $again tracks over the reserved share, kept (incremental $incremental)"
} else {
  end_trial -undo
  set handle [open $report w]
  puts -nonewline $handle $kept_text
  close $handle
  puts "global route again: $again tracks over the reserved share, undone (incremental $incremental kept)"
}
write_guides $::route_again_guide
set ::route_again_done 1
