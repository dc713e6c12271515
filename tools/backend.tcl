# Procedures that the back-end stages call where OpenROAD's Tcl has no
# command of its own.

# The global router's clock layer range covers only clock nets that reach no
# register clock pin, and it counts a clock gate's CLK input as one. Trunk
# nets therefore get their layers net by net.
proc keep_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [lmap net $nets {$net getName}]
}
