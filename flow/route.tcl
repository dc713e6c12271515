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
set_repair_price $::env(REPAIR_AREA_PER_PERIOD)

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

# TIMING ON GLOBAL ROUTES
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

# ANTENNAS
# Diodes go in on the global routes, where they cost no detailed route,
# after the limits are repaired: the repair counts a diode as a load, and
# on a net of eight loads it would buffer for the diode alone.
global_route -end_incremental
repair_antennas $::env(ANTENNA_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PLACED_HOLD_MARGIN)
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

# SIGN-OFF PARASITICS
# The router's own extraction reads the clock tree faster than sign-off
# does (0.30 against 0.45 ns of skew at nominal RC on one layout), so the
# repairs on routed wires time the extraction that sign-off makes: the
# design goes out as DEF, is extracted apart with the cut resistances of
# the technology LEF, and each corner reads the file with the capacitance
# scaled as sign-off scales it (max RC at the slow corner, min RC at the
# fast one).
proc signoff_parasitics {tag} {
  set def $::env(STAGE_DIR)/$tag.def
  set spef $::env(STAGE_DIR)/$tag.spef
  write_def $def
  exec env RC_DEF=$def RC_SPEF=$spef {*}$::env(RC_EXTRACT_RUN) flow/extract.tcl > $::env(STAGE_DIR)/$tag.log 2>@1
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} $::env(RC_CORNER_SCALES) {
    set scaled $::env(STAGE_DIR)/${tag}_$corner.spef
    set out [open $scaled w]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    puts -nonewline $out $corner_text
    close $out
    foreach scene [list func_$corner shift_$corner] {
      read_spef -corner $scene $scaled
    }
  }
  file delete $def
}

# Every clock pin behind a gate, through the gate's own tree.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {$master ne $::env(ANTENNA_CELL)} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# SUPPLY SPREAD
# A rail reaches the straps through a single cut on each layer at each strap
# of its supply, so the stacks, not the straps, set most of the static drop,
# and the rails beside the macros, which end short of a strap, have the
# fewest stacks. With SUPPLY_SPREAD at routed, on the routed database,
# flops and logic move off the rails whose estimate is over the budget into
# free places a few rows away, and so do the clock cells of the wide
# current, such as trunk buffers, which may go further. A clock cell's power
# is read on sign-off's parasitics here. The moved cells' nets are routed
# again before the tree is balanced and the timing repaired.
if {$::env(SUPPLY_SPREAD) eq "routed"} {
  source flow/supply_spread.tcl
  signoff_parasitics supply
  set_scene func_slow
  global_route -start_incremental
  set spread [supply_spread $::env(STAGE_DIR) routed {F L W} $::env(SUPPLY_RAIL_BUDGET) {} 0]
  set moves [open $::env(STAGE_DIR)/supply_routed_moves.txt]
  while {[gets $moves line] >= 0} {
    foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $moves
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  route_details
  puts "route: $spread cells moved for the supply"
}

# CLOCK BALANCE
# The tree builder balances the gates' trees on estimated wires, and the
# routed tree at the slow corner comes out some 0.3 ns wider. Each round
# measures the late arrival at every clock pin of core_clk, and every gate
# whose earliest pin lies more than CLOCK_BALANCE_WINDOW before the latest
# pin of the clock gets clock buffers after its output, about one for each
# step that it lacks, as long as its own latest pin stays inside the
# clock's latest. The buffers stand beside the gate. A buffer's delay
# depends on the tree that it drives: the first round takes
# CLOCK_BALANCE_STEP for it, and later rounds take what the gate's own
# buffers added, each. A gate that a round carried more than half a step
# past the first round's latest pin loses buffers again, the one at its
# output first; one left less than half a step past it stays, and with
# CLOCK_BALANCE_AIM moving the others are balanced against its latest pin,
# with first against the first round's latest pin still.
proc remove_balance_buffer {gate} {
  set gclk [[$gate findITerm GCLK] getNet]
  set buffer ""
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_balance* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "no balance buffer at the output of [$gate getName]"
  }
  set out_net [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach net [list $gclk $out_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gclk
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

if {$::env(CLOCK_BALANCE_AIM) ni {moving first}} {
  error "CLOCK_BALANCE_AIM must be moving or first, not $::env(CLOCK_BALANCE_AIM)"
}
set balance [open $::env(STAGE_DIR)/balance.rpt w]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)
      && [port_behind [[$inst findITerm CLK] getNet]] eq $::env(CORE_CLOCK_PORT)} {
    lappend gates $inst
  }
}

# A gate that clocks a macro is built early on purpose. It stays out of the
# registers' balance and is balanced instead to its design offset before
# the mean arrival of the macro's capture registers, MACRO_OFFSET_AIM
# inside the offset's window. The capture registers of a port are those
# that its read data drives; a port that drives none, a write port, takes
# those of the macro's other port.
set macro_offsets [dict create]
set offsets [open $::env(MACRO_OFFSETS)]
set columns {}
while {[gets $offsets line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$columns eq {}} {
    set columns $fields
    continue
  }
  dict set macro_offsets [lindex $fields [lsearch -exact $columns pin]] \
    [lindex $fields [lsearch -exact $columns offset_ns]]
}
close $offsets
set macro_gates [dict create]
foreach gate $gates {
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set pin [lindex $sinks 0]
  if {[llength $sinks] != 1 || ![dict exists $macro_offsets $pin]} {
    continue
  }
  set macro [$block findInst [lindex [split $pin /] 0]]
  set port [string index [lindex [split $pin /] 1] 0]
  set capture {}
  foreach side [list $port [expr {$port eq "A" ? "B" : "A"}]] {
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [string match ${side}_DOUT* [[$iterm getMTerm] getName]]} {
        foreach sink [clock_sinks [$iterm getNet]] {
          set register [$block findInst [lindex [split $sink /] 0]]
          if {[$register findITerm CLK] ne "NULL"} {
            lappend capture "[$register getName]/CLK"
          }
        }
      }
    }
    if {$capture ne {}} {
      break
    }
  }
  if {$capture eq {}} {
    error "no capture register for the macro clock pin $pin"
  }
  dict set macro_gates $gate [list $pin [dict get $macro_offsets $pin] [lsort -unique $capture]]
}
if {[dict size $macro_gates] != [dict size $macro_offsets]} {
  error "[dict size $macro_offsets] macro clock pins have an offset, but [dict size $macro_gates] gates drive one alone"
}
set gates [lmap gate $gates {expr {[dict exists $macro_gates $gate] ? [continue] : $gate}}]

set added 0
set removed 0
set tried [dict create]
set settled [dict create]
set loads_made 0
set held [dict create]
set steps [dict create]
set last [dict create]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  signoff_parasitics balance_$round
  set_scene func_slow
  set spans [dict create]
  foreach gate $gates {
    set arrivals [lmap pin [clock_sinks [[$gate findITerm GCLK] getNet]] {
      get_property [get_pins $pin] arrival_max_rise
    }]
    dict set spans $gate [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set latest [tcl::mathfunc::max {*}[lmap {gate span} $spans {lindex $span 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap {gate span} $spans {lindex $span 0}]]
  puts $balance [format "round %d: core_clk pins %.3f to %.3f ns, skew %.3f ns" $round $earliest $latest \
    [expr {$latest - $earliest}]]
  # The first round's latest pin is the aim of every round, because the
  # buffers must not carry the latest pin later.
  if {$round == 1} {
    set aim $latest
  }
  # What each buffer of the last round added to its gate's earliest pin.
  dict for {gate change} $last {
    lassign $change early_before count
    if {[dict exists $macro_gates $gate]} {
      set now [get_property [get_pins [lindex [dict get $macro_gates $gate] 0]] arrival_max_rise]
    } else {
      set now [lindex [dict get $spans $gate] 0]
    }
    set step [expr {($now - $early_before) / $count}]
    dict set steps $gate [expr {max($step, $::env(CLOCK_BALANCE_STEP) / 2.0)}]
  }
  set last [dict create]
  set moves {}
  set removals {}
  set resizes {}
  set reloads {}
  set step_of [dict create]
  set kept_latest $aim
  dict for {gate span} $spans {
    lassign $span early late
    dict set step_of $gate [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : $::env(CLOCK_BALANCE_STEP)}]
    set step [dict get $step_of $gate]
    set own [expr {[dict exists $held $gate] ? [dict get $held $gate] : 0}]
    set count [expr {min(int(ceil(($late - $aim) / $step - 0.5)), $own)}]
    if {$own > 0 && $late > $aim + $step / 2.0 && $count > 0} {
      lappend removals $gate $count
      puts $balance [format "  %-48s %.3f to %.3f ns, %d buffers off (%.3f ns each)" [$gate getName] \
        $early $late $count $step]
    } elseif {$::env(CLOCK_BALANCE_AIM) eq "moving"} {
      set kept_latest [expr {max($kept_latest, $late)}]
    }
  }
  # A gate left less than half a step past the aim stays, and with a
  # moving aim the others are balanced against its latest pin.
  if {$kept_latest > $aim} {
    puts $balance [format "  aim %.3f ns, the latest pin that stays" $kept_latest]
  }
  dict for {gate span} $spans {
    lassign $span early late
    if {[dict exists $removals $gate]} {
      continue
    }
    set step [dict get $step_of $gate]
    set wanted [expr {$kept_latest - $::env(CLOCK_BALANCE_WINDOW) - $early}]
    set room [expr {$kept_latest - $late}]
    set buffers [expr {min(int($wanted / $step + 0.5), int($room / $step))}]
    if {$wanted > 0 && $buffers > 0} {
      lappend moves $gate $buffers
      dict set last $gate [list $early $buffers]
      puts $balance [format "  %-48s %.3f to %.3f ns, %d buffers (%.3f ns each)" [$gate getName] \
        $early $late $buffers $step]
    }
  }
  dict for {gate entry} $macro_gates {
    lassign $entry pin offset capture
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set registers [lmap register $capture {get_property [get_pins $register] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set late [expr {1.0 + $::env(MACRO_CLOCK_DERATE)}]
    set wanted [expr {($mean - $arrival) / $late - $offset - $::env(MACRO_OFFSET_AIM)}]
    set step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : $::env(MACRO_BALANCE_STEP)}]
    set own [expr {[dict exists $held $gate] ? [dict get $held $gate] : 0}]
    puts $balance [format "  %-48s macro pin %.3f ns, offset %.3f ns at nominal delay (design %.3f)" \
      [$gate getName] $arrival [expr {($mean - $arrival) / $late}] $offset]
    # A buffer adds more than the window is wide. Within half a step the
    # gate's output takes a load cell instead, whose input delays the gate
    # by its size, or loses it; a pin that is late with no load has its
    # first balance buffer sized, a size larger being the slower one. Each
    # step tried is kept with its distance from the aim, and a gate whose
    # next step was tried already takes the best of those and stays.
    set gclk [[$gate findITerm GCLK] getNet]
    set first ""
    set load ""
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[string match clkbuf_balance* $name]} {
        set first [$iterm getInst]
      } elseif {[string match clkload_balance* $name]} {
        set load [$iterm getInst]
      }
    }
    set loads [concat none $::env(MACRO_LOAD_SIZES)]
    set load_size [expr {$load eq "" ? "none" : [[$load getMaster] getName]}]
    if {$wanted >= $step / 2.0} {
      set buffers [expr {int($wanted / $step + 0.5)}]
      dict unset tried $gate
      lappend moves $gate $buffers
      dict set last $gate [list $arrival $buffers]
      puts $balance [format "  %-48s %d buffers (%.3f ns each)" [$gate getName] $buffers $step]
    } elseif {$wanted <= -$step / 2.0 && $own > 0 && $load eq ""} {
      set count [expr {min(int(-$wanted / $step + 0.5), $own)}]
      dict unset tried $gate
      lappend removals $gate $count
      puts $balance [format "  %-48s %d buffers off (%.3f ns each)" [$gate getName] $count $step]
    } elseif {abs($wanted) > $::env(MACRO_OFFSET_TOLERANCE) && ![dict exists $settled $gate]
              && ($wanted > 0 || $load ne "" || $first eq "")} {
      dict set tried $gate load:$load_size [expr {abs($wanted)}]
      set index [expr {[lsearch -exact $loads $load_size] + ($wanted > 0 ? 1 : -1)}]
      set next [lindex $loads $index]
      if {$index < 0 || $next eq "" || [dict exists $tried $gate load:$next]} {
        set best [lindex [lsort -real -stride 2 -index 1 [dict get $tried $gate]] 0]
        set next [string range $best 5 end]
        dict set settled $gate 1
      }
      if {$next ne $load_size} {
        lappend reloads $gate $load $next
        puts $balance [format "  %-48s load %s to %s" [$gate getName] $load_size $next]
      }
    } elseif {abs($wanted) > $::env(MACRO_OFFSET_TOLERANCE) && $first ne "" && ![dict exists $settled $gate]} {
      set size [[$first getMaster] getName]
      dict set tried $gate $size [expr {abs($wanted)}]
      set sizes $::env(MACRO_BALANCE_SIZES)
      set index [expr {[lsearch -exact $sizes $size] + ($wanted > 0 ? -1 : 1)}]
      set next [lindex $sizes $index]
      if {$index < 0 || $next eq "" || [dict exists $tried $gate $next]} {
        set next [lindex [lsort -real -stride 2 -index 1 [dict get $tried $gate]] 0]
        dict set settled $gate 1
      }
      if {$next ne $size} {
        lappend resizes $first $next
        puts $balance [format "  %-48s %s sized to %s" [$gate getName] [$first getName] $next]
      }
    }
  }
  if {$moves eq {} && $removals eq {} && $resizes eq {} && $reloads eq {}} {
    break
  }
  global_route -start_incremental
  foreach {gate load size} $reloads {
    set gclk [[$gate findITerm GCLK] getNet]
    if {[$gclk getWire] ne "NULL"} {
      odb::dbWire_destroy [$gclk getWire]
    }
    if {$load ne ""} {
      odb::dbInst_destroy $load
    }
    if {$size ne "none"} {
      set box [$gate getBBox]
      set load [odb::dbInst_create $block [$db findMaster $size] clkload_balance_[incr loads_made]]
      $load setLocation [$box xMax] [$box yMin]
      $load setPlacementStatus PLACED
      [$load findITerm A] connect $gclk
    }
  }
  foreach {buffer size} $resizes {
    $buffer swapMaster [$db findMaster $size]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  foreach {gate count} $removals {
    for {set index 0} {$index < $count} {incr index} {
      remove_balance_buffer $gate
      dict incr held $gate -1
      incr removed
    }
  }
  foreach {gate buffers} $moves {
    set box [$gate getBBox]
    for {set index 0} {$index < $buffers} {incr index} {
      set net [[$gate findITerm GCLK] getNet]
      insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -buffer_name clkbuf_balance -net_name clkbuf_balance \
        -location [list [expr {[$box xMax] / double([um 1])}] [expr {[$box yMin] / double([um 1])}]]
      set buffer [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
      }] 0]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$iterm getNet] getWire]
        }
      }
      dict incr held $gate
      incr added
    }
  }
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  route_details
}
puts $balance "$added balance buffers added, $removed taken off again"
close $balance
puts "route: [expr {$added - $removed}] clock balance buffers"

# TIMING ON SIGN-OFF PARASITICS
# Setup, hold and the slew and load limits are repaired on sign-off's
# parasitics, and the changed nets routed again.
for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
  signoff_parasitics repair_$round
  global_route -start_incremental
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(CONSTANT_PORTS)]
  }
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_slow
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # The margin above holds at the fast corner. At the slow corner every end
  # keeps SLOW_HOLD_FLOOR, and one that lacks it gets a buffer before its
  # pin, where setup has room for it. The constraints are read again first,
  # so that the port delays stand against the clock as it is now.
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_slow
  set floor_pins {}
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(SLOW_HOLD_FLOOR)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] <= $::env(SLOW_HOLD_SETUP_ROOM)} {
        continue
      }
      if {![$pin is_top_level_port]} {
        lappend floor_pins [get_full_name $pin]
        continue
      }
      # At an output the buffer goes before the port's own buffer.
      foreach iterm [[[$block findBTerm [get_full_name $pin]] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
          lappend floor_pins [[$iterm getInst] getName]/A
        }
      }
    }
  }
  foreach pin [lsort -unique $floor_pins] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(SLOW_HOLD_BUFFER) \
      -buffer_name hold_floor -net_name hold_floor
  }
  puts "route: round $round, [llength [lsort -unique $floor_pins]] slow corner hold buffers"

  # Shift paths keep SHIFT_SETUP_FLOOR. Where one ends under it, the other
  # loads of the net into its end go behind a buffer, so that the launching
  # register drives the end alone.
  set split 0
  foreach path [find_timing_paths -path_delay max -scenes shift_slow -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $::env(SHIFT_SETUP_FLOOR)] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    set others {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $end]] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $end]} {
        lappend others $pin
      }
    }
    if {$others ne {}} {
      insert_buffer -load_pins $others -buffer_cell $::env(SHIFT_SPLIT_BUFFER) -buffer_name split -net_name split
      incr split
    }
  }
  puts "route: round $round, $split shift paths given their own net"
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  route_details
}

# FILL ALLOWANCE
# Sign-off extracts the block without its metal fill, and the fill adds
# capacitance to the wires beside it. In run release-08 the nets gained
# 10.1% in all with the fill taken as grounded, the longest 12 to 32%, and
# one path that crosses the middle row four times over nets of 0.25 to
# 0.35 pF lost 0.73 ns of setup and missed by 0.29 ns. On that run's
# parasitics, the wire capacitance of every data net raised by 15%, the
# clock nets as they are, gave 7 ends under zero and a worst slack of
# -0.31 ns, where the fill gave 6 and -0.29 ns. So once the repairs are
# done, setup at the slow corner is repaired again, to FILL_SETUP_MARGIN,
# on sign-off's parasitics with the data nets' capacitance raised by
# FILL_WIRE_SCALE. The clock nets keep theirs, since the tree is balanced
# as it stands. Only the ends under the margin there are touched.
if {$::env(FILL_WIRE_SCALE) > 1.0} {
  signoff_parasitics fill
  set clock_list $::env(STAGE_DIR)/fill_clock_nets.txt
  set stream [open $clock_list w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $stream [$net getName]
    }
  }
  close $stream
  set allowance $::env(STAGE_DIR)/fill_allowance_slow.spef
  puts [exec $::env(FILL_ALLOWANCE_PYTHON) flow/fill_allowance.py --spef $::env(STAGE_DIR)/fill_slow.spef \
    --output $allowance --scale $::env(FILL_WIRE_SCALE) --keep-nets $clock_list]
  foreach scene {func_slow shift_slow} {
    read_spef -corner $scene $allowance
  }
  global_route -start_incremental
  set_scene func_slow
  puts [format "route: fill allowance, setup WNS %.3f ns before" [sta::worst_slack -max -scene func_slow]]
  repair_timing -setup -setup_margin $::env(FILL_SETUP_MARGIN)
  puts [format "route: fill allowance, setup WNS %.3f ns after" [sta::worst_slack -max -scene func_slow]]
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  route_details
}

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

# TRUNK PIN ACCESS
# Where the Metal4 track over a trunk pin is taken, the router reaches the
# pin along Metal3 from another track, which the manufacturability rules
# allow only up to the pin access length. The cell of each such pin moves
# a few sites along its row, to a place that is free with its padding, and
# its nets are routed again.
proc place_is_free {inst x} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  set pad [expr {$::env(TRUNK_BUFFER_PADDING) * [$site getWidth]}]
  set left [expr {$x - $pad}]
  set right [expr {$x + [$box dx] + $pad}]
  set core [$block getCoreArea]
  if {$left < [$core xMin] || $right > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# A cell keeps the places it has tried, its start and each move, so that
# two rounds can't send it back and forth between the same two, nor to a
# place that the legalizer took it back from.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tried [dict create]
for {set round 1} {$round <= $::env(TRUNK_ACCESS_ROUNDS)} {incr round} {
  write_def $::env(STAGE_DIR)/trunk_access.def
  exec $::env(TRUNK_ACCESS_PYTHON) flow/trunk_access.py $::env(STAGE_DIR)/trunk_access.def \
    {*}[concat {*}[lmap lef $::env(TRUNK_ACCESS_LEFS) {list --lef $lef}]] --clock-port $::env(CORE_CLOCK_PORT) \
    --pin-access $::env(TRUNK_PIN_ACCESS) --output $::env(STAGE_DIR)/trunk_access.txt
  file delete $::env(STAGE_DIR)/trunk_access.def
  set faults [open $::env(STAGE_DIR)/trunk_access.txt]
  set cells [lsort -unique [lmap line [split [string trim [read $faults]] \n] {lindex $line 1}]]
  close $faults
  puts "route: trunk access round $round, [llength $cells] cells reached off Metal4 and Metal5"
  if {$cells eq {}} {
    break
  }
  # Where no place is free, the cell takes the first move anyway and is held
  # there while the legalizer moves its neighbours, and every cell that the
  # legalizer moves has its nets routed again too.
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getBBox] xMin],[[$inst getBBox] yMin]
  }
  foreach name $cells {
    set inst [$block findInst $name]
    set x [[$inst getBBox] xMin]
    dict lappend tried $name $x
    set untried [lmap step $::env(TRUNK_ACCESS_STEPS) {
      expr {[lsearch -exact [dict get $tried $name] [expr {$x + $step * $site_width}]] < 0 ? $step : [continue]}
    }]
    set steps [lmap step $untried {
      expr {[place_is_free $inst [expr {$x + $step * $site_width}]] ? $step : [continue]}
    }]
    set step [lindex [concat $steps $untried $::env(TRUNK_ACCESS_STEPS)] 0]
    dict lappend tried $name [expr {$x + $step * $site_width}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step * $site_width}] [[$inst getBBox] yMin]
    puts "route: $name moved by $step sites[expr {$steps eq {} ? ", the legalizer makes room" : ""}]"
    $inst setPlacementStatus FIRM
    detailed_placement
    $inst setPlacementStatus $status
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne "[[$inst getBBox] xMin],[[$inst getBBox] yMin]"} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$iterm getNet] getWire]
        }
      }
    }
  }
  puts "route: trunk access round $round, $moved cells moved in all"
  global_connect
  global_route -end_incremental
  route_details
}
if {[check_antennas] > 0} {
  repair_antennas $::env(ANTENNA_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  route_details
}

# ANTENNAS AS SIGN-OFF READS THEM
# The router's antenna check and sign-off's read some wires differently, so
# the routed DEF is checked apart, as sign-off checks it. A buffer or
# inverter at a pin over the ratio takes the next size up, whose larger gate
# carries the wire, and any other cell gets a diode beside it.
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  write_def $::env(STAGE_DIR)/antenna_check.def
  exec env ANTENNA_DEF=$::env(STAGE_DIR)/antenna_check.def ANTENNA_REPORT=$::env(STAGE_DIR)/antenna_check.rpt \
    {*}$::env(RC_EXTRACT_RUN) flow/antenna_check.tcl > $::env(STAGE_DIR)/antenna_check.log 2>@1
  file delete $::env(STAGE_DIR)/antenna_check.def
  set report [open $::env(STAGE_DIR)/antenna_check.rpt]
  set pins {}
  set pin ""
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *(VIOLATED)* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $report
  puts "route: antenna check round $round, [llength $pins] pins over the ratio"
  if {$pins eq {}} {
    break
  }
  global_route -start_incremental
  set diodes 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    set larger NULL
    if {[regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
      set larger [$db findMaster $family[expr {2 * $size}]]
    }
    if {$larger ne "NULL"} {
      puts "route: [$inst getName] from [[$inst getMaster] getName] to [$larger getName] for its antenna ratio"
      $inst swapMaster $larger
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$other getNet] getWire]
        }
      }
    } else {
      set diode [odb::dbInst_create $block $diode_master "ANTENNA_signoff_[incr diodes]_$round"]
      set box [$inst getBBox]
      $diode setLocation [$box xMax] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route: diode beside [$inst getName] for its antenna ratio"
    }
  }
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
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
