# the placed netlist as the equivalence check compares it: scan outputs and
# taps taken off, since the RTL drives the scan outputs low
set flow_input $::env(EQUIV_DEF)
source flow/load.tcl

foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(EQUIV_NETLIST)
