set flow_input $::env(OUT)/2_2_scan.def
source flow/load.tcl

source $out/2_3_io_place.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_def $out/2_3_io.def
