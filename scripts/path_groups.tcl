source flow/common.tcl
read_libraries
read_db $::env(GROUPS_DB)
if {$::env(GROUPS_TREE) == 1} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
set_wire_values

# With GROUPS_SPEF the nets are timed on that extraction. With GROUPS_GLOBAL at 1 the nets are globally routed as the routing
# stage routes them, and timed on the routes after the slew, load and
# fanout repair that the stage makes before it repairs timing. Else they
# are timed on placement estimates.
if {$::env(GROUPS_SPEF) ne ""} {
  read_spef $::env(GROUPS_SPEF)
} elseif {$::env(GROUPS_GLOBAL) == 1} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $::env(BACKEND_DONT_USE)
  global_route
  global_route -start_incremental
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports $::env(CONSTANT_PORTS)]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  read_sdc $::env(FUNC_SDC)
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# FAILING ENDPOINTS
# One row for the worst path to every endpoint under GROUPS_SLACK: slack,
# startpoint, endpoint and the cells between them that are neither buffers
# nor inverters (the logic levels), with the buffers counted apart.
set out [open $::env(GROUPS_OUT) w]
puts $out "note\tdatabase\t$::env(GROUPS_DB)"
puts $out "note\tperiod\t[get_property [get_clocks core_clk] period]"
puts $out "note\tparasitics\t[expr {$::env(GROUPS_SPEF) ne "" ? $::env(GROUPS_SPEF) : ($::env(GROUPS_GLOBAL) == 1 ? "global routes" : "placement estimates")}]"
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(GROUPS_SLACK)]
foreach end $ends {
  set levels 0
  set buffers 0
  set points [get_property $end points]
  set start [get_full_name [get_property $end startpoint]]
  set first [expr {[llength [get_ports -quiet $start]] > 0 ? "port" : ""}]
  foreach point $points {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$first eq ""} {
      set first [get_full_name $cell]
      continue
    }
    set lib_cell [get_property $cell liberty_cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr buffers
    } else {
      incr levels
    }
  }
  puts $out [format "path\t%.3f\t%s\t%s\t%d\t%d" [get_property $end slack] \
    $start [get_full_name [get_property $end endpoint]] $levels $buffers]
}
close $out
puts "path groups: [llength $ends] endpoints under $::env(GROUPS_SLACK) ns"
