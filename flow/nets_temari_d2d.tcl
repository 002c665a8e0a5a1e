# top: the transmit trunks on the layers of the level's setting, the same
# for both clocks, so that the segments of tx_clk and tx_clk90 see the same
# wire resistance; pairs of layers and net names
proc layer_nets {} {
  set trunk {}
  foreach net [$::block getNets] {
    if {[regexp {^tx_clk(90)?(_segment_[0-9]+)?$} [$net getName]]} {
      lappend trunk [$net getName]
    }
  }
  set slow [llength [lsearch -all -regexp $trunk {^tx_clk_}]]
  set shifted [llength [lsearch -all -regexp $trunk {^tx_clk90_}]]
  if {!$slow || $slow != $shifted} {
    error "transmit trunks differ: $slow segments of tx_clk, $shifted of tx_clk90"
  }
  return [list $::env(TX_TRUNK_LAYERS) $trunk]
}
