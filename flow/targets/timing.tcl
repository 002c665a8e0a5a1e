# setup and hold of the die read flat, in one mode at one corner, with the
# mode's own derates and uncertainty
source [file join [file dirname [info script]] load.tcl]

set out $::env(TARGET_OUT)
foreach {check delay} {setup max hold min} {
  puts "figure ${check}_worst_ps [sta::worst_slack -$delay]"
  puts "figure ${check}_tns_ps [sta::total_negative_slack -$delay]"
  puts "figure ${check}_failing [sta::endpoint_violation_count $delay]"
  report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded > $out/${check}_paths.txt

  set handle [open $out/${check}_failing.tsv w]
  puts $handle "endpoint\tslack_ps"
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $handle "[get_full_name [$end pin]]\t[expr {[$end slack] * 1e12}]"
  }
  close $handle
}
