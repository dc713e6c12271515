source flow/common.tcl

# LIBRARIES, MODES AND CORNERS
set slow_libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_scene func_slow
set_wire_values
source $::env(MFG_TCL_DIR)/padding.tcl
set_dont_use $::env(BACKEND_DONT_USE)
source $::env(BACKEND_TOOL_PROCS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(STAGE_DIR)

# TRUNK
# The routed database keeps the reserved-track obstructions and the trunk's
# slot tracks. The trunk nets keep their layers through the reroute.
set trunk_rule [$block findNonDefaultRule mfg_clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] == $trunk_rule} {
    lappend trunk_nets $net
  }
}
set trunk_layers {}
foreach layer_rule [$trunk_rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer_rule getWidth] > [$layer getWidth]} {
    lappend trunk_layers [$layer getName]
  }
}
keep_net_layers $trunk_nets [lindex $trunk_layers 0] [lindex $trunk_layers end]

# PARASITICS
# Sign-off's own extraction can be given as ECO_SPEF, else the routed wires
# are extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out/before.spef
  write_spef $spef
}
read_spef $spef
set before [open $out/eco_summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $before [format "before %-10s setup %7.3f hold %7.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $before

# NETS BEFORE THE EDIT
# A net is routed again where its pins, or the cells behind them, change.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# EDIT
# A script of edits, such as the changed cells of a patched netlist, can be
# given as ECO_EDITS; the timing repairs follow it.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend sram_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}

global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# Scan enable and test mode are constant in both modes, so the timer gives
# their buffer trees no slew. Their case analysis is lifted while the limits
# are repaired, and the constraints are read again after.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(CONSTANT_PORTS)]
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene func_slow
read_spef $spef
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins $sram_clock_pins]
}
set_scene func_slow
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold [get_pins $sram_clock_pins]
}
set_scene func_slow

# Cells that kept their place and size are locked while the new and resized
# ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement
global_connect

# NETS AFTER THE EDIT
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# DETAILED ROUTE
proc route_details {} {
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
}
route_details
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  route_details
}

save_stage eco

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/after.spef
read_spef $out/after.spef
set summary [open $out/eco_summary.txt a]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "after  %-10s setup %7.3f hold %7.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $summary "nets routed again $changed"
puts $summary "antenna violations [check_antennas]"
close $summary
