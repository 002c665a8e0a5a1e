# layers for the nets that the level names
foreach {layers names} $::layer_nets {
  set_net_routing -layers $layers [get_nets $names]
}
set ::layer_nets_done 1
