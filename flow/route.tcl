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
set tech [$db getTech]
set block [ord::get_db_block]
set metal5 [$tech findLayer Metal5]

# RESERVED METAL5 TRACKS
# The floorplan puts an obstruction on every reserved track. Routing without
# them would fill the chip's tracks, so their absence stops the stage.
set die [$block getDieArea]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $metal5 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $reserved] < 2} {
  error "the reserved Metal5 tracks are not obstructed"
}
set reserved [lsort -integer $reserved]
set period [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
puts "route: [llength $reserved] reserved Metal5 tracks obstructed, [expr {$period / double([um 1])}] um apart"

# TRUNK TRACKS
# A double-width wire on Metal5 keeps its spacing to the chip's wires only
# at the centre of a slot between two reserved tracks, where the regular
# pattern has no track. A second pattern puts one there.
set first [expr {[lindex $reserved 0] - $period / 2}]
if {$first < [$die yMin]} {
  incr first $period
}
set grid [$block findTrackGrid $metal5]
$grid addGridPatternY $first [expr {([$die yMax] - $first) / $period + 1}] $period

# TRUNK LAYERS
# The trunk nets are those on the double-width rule, and they stay on the
# layers where the rule widens the wire.
set trunk_rule [$block findNonDefaultRule mfg_clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "the clock trunk rule is missing from the database"
}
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
puts "route: [llength $trunk_nets] trunk nets on the double-width rule, kept to [join $trunk_layers { and }]"

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ANTENNAS
# Diodes go in on the global routes, where they cost no detailed route.
repair_antennas $::env(ANTENNA_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)

# TIMING ON GLOBAL ROUTES
# Hold into the SRAMs keeps its extra margin, as in the clock tree stage,
# through every repair of this stage.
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
proc sram_hold_margin {pins apply} {
  foreach mode {func shift} {
    set_mode $mode
    if {$apply} {
      set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins $pins]
    } else {
      unset_clock_uncertainty -hold [get_pins $pins]
    }
  }
  set_scene func_slow
}

global_route -start_incremental
estimate_parasitics -global_routing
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
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
sram_hold_margin $sram_clock_pins 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt

set placed_timing [open $::env(STAGE_DIR)/global_timing.txt w]
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $placed_timing "$scene setup [format %.3f [sta::worst_slack -max -scene $scene]]\
    hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
close $placed_timing

# DETAILED ROUTE
# The router's own antenna repair would move a long trunk net onto the
# lower layers, so its options leave antennas to a diode repair afterwards.
proc route_details {} {
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
}
route_details

# TIMING ON EXTRACTED WIRES
# The repair works on extracted parasitics and routes its changes, and leaves
# antennas to the repair below.
repair_routed_design $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES) \
  [list -droute_end_iter $::env(ROUTE_ITERATIONS) {*}$::env(ROUTE_TOOL_ARGS)]
sram_hold_margin $sram_clock_pins 0

# LIMITS ON EXTRACTED WIRES
# The routed repair mends only limits that are broken, so a net that detailed
# routing took round the end of a macro row can stay inside the margin.
# Slew and load are repaired again on the extracted wires, with the margin,
# and the changed nets routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/routed.spef
read_spef $::env(STAGE_DIR)/routed.spef
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(CONSTANT_PORTS)]
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene func_slow
detailed_placement
check_placement
global_connect
global_route -end_incremental
route_details

# ANTENNAS ON DETAILED ROUTES
# Diodes come first, because they leave every wire where it is.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  route_details
}

# TRUNK ANTENNAS
# A trunk input at the end of a long Metal4 leg can break the antenna rule
# with a diode beside it, because the router may join the diode above the
# leg. The buffer at that input takes the next size, whose larger gate area
# carries the leg, and its nets are routed again.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  check_antennas -report_file $::env(STAGE_DIR)/antenna_trunk.rpt
  set report [open $::env(STAGE_DIR)/antenna_trunk.rpt]
  set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $report]]
  close $report
  set resized {}
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [lsearch -exact $trunk_nets [[$inst findITerm [file tail $pin]] getNet]] < 0} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master_name -> family size]} {
      continue
    }
    set larger [$db findMaster $family[expr {2 * $size}]]
    if {$larger ne "NULL" && [lsearch -exact $resized $inst] < 0} {
      lappend resized $inst $larger
    }
  }
  if {$resized eq {}} {
    break
  }
  global_route -start_incremental
  foreach {inst larger} $resized {
    puts "route: [$inst getName] from [[$inst getMaster] getName] to [$larger getName] for its antenna ratio"
    $inst swapMaster $larger
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  route_details
}

# The nets still left off the trunk get the full repair, which may move
# their wires to other layers.
if {[check_antennas] > 0} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  route_details
}

# CHECKS
global_connect
set violations 0
if {[file exists $::env(STAGE_DIR)/route_drc.rpt]} {
  set report [open $::env(STAGE_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set summary [open $::env(STAGE_DIR)/route_summary.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
puts "route: $violations router violations, $antennas antenna violations"

save_stage route
