set flow_input $::env(OUT)/2_1_floorplan.def
source flow/load.tcl

set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set twins [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

# each flop becomes its scan twin under the same name; until the chains are
# stitched, scan-in takes the flop's own output, so shift mode only toggles
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  if {![dict exists $twins $base]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

# clock gates that synthesis added open in shift mode too
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    $pin disconnect
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $pin connect $scan_en
  incr gates
}

set handle [open $out/reports/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "clock_gates_to_scan_en $gates"
close $handle
puts "scan: $swapped flops swapped, $gates clock gates joined to scan_en"

write_def $out/2_2_scan.def
