# Procedures that the back-end stages call where OpenROAD's Tcl has no
# command of its own.

# The global router's clock layer range covers only clock nets that reach no
# register clock pin, and it counts a clock gate's CLK input as one. Trunk
# nets therefore get their layers net by net.
proc keep_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [lmap net $nets {$net getName}]
}

# Setup repair on extracted wires stops where a step gains less than it
# costs at the router's default price of area, which left a routed miss of
# 0.47 ns untouched. The block's cells cover a small share of its die, so
# area is priced lower, the ends within reach are closed as well, and
# the repair takes more rounds and may write arithmetic anew.
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1 -effort high
}
