source flow/common.tcl

# LIBRARIES, MODES AND CORNERS
# Setup is repaired at the slow corner and hold at both corners, in the
# functional and the shift mode.
set slow_libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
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
set block [ord::get_db_block]

# ROWS OF MACROS
# The halos fall into three rows, south to north. Band B lies between the
# south and middle rows, band A between the middle and north rows, and the
# west channel runs beside the middle row. Only blockages that hold a macro
# are halos, since placement adds one of its own.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMin] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMax]
        && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
      lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}
set rows {}
set row {}
set row_top -1
foreach halo [lsort -integer -index 1 $halos] {
  if {$row ne {} && [lindex $halo 1] >= $row_top} {
    lappend rows $row
    set row {}
  }
  lappend row $halo
  set row_top [expr {max($row_top, [lindex $halo 3])}]
}
lappend rows $row
if {[llength $rows] != 3} {
  error "expected three rows of macro halos, found [llength $rows]"
}

proc row_edge {row index function} {
  return [tcl::mathfunc::$function {*}[lmap halo $row {lindex $halo $index}]]
}
set middle_bottom [row_edge [lindex $rows 1] 1 min]
set middle_top [row_edge [lindex $rows 1] 3 max]
set middle_centre [expr {($middle_bottom + $middle_top) / 2}]
set west_edge [row_edge [lindex $rows 1] 0 min]
set band_b_centre [expr {([row_edge [lindex $rows 0] 3 max] + $middle_bottom) / 2}]
set core [$block getCoreArea]

# GATE COPIES
# The registers behind one gate can spread over most of a band, and the
# gate's own tree then runs millimetres of default-width wire, whose delay
# moves more with the wire's RC than the trunk's does. A gate whose clock
# pins span more than CLOCK_GATE_SPAN in either direction is copied, one copy
# for each part of its pins, halved along the longer side until every part
# fits, so that the trunk carries the clock across the band. Every copy
# takes the same enable and test enable as the gate.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pins {pins span min_pins} {
  set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $pins] < 2 * $min_pins} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_centre $a] $axis] - [lindex [pin_centre $b] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $span $min_pins] \
    [split_pins [lrange $sorted $half end] $span $min_pins]]
}

set gate_span [um $::env(CLOCK_GATE_SPAN)]
set copies 0
foreach iterm [[[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach sink [$gclk getITerms] {
    if {[$sink isInputSignal]} {
      lappend pins $sink
    }
  }
  set parts [split_pins $pins $gate_span $::env(CLOCK_GATE_MIN_PINS)]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        # A gate held on by a tie cell shares the tie's net, which the
        # stitch stage marks dont_touch; the copy joins it all the same.
        set input_net [$input getNet]
        set held [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        [$copy findITerm [[$input getMTerm] getName]] connect $input_net
        $input_net setDoNotTouch $held
      }
    }
    set net [odb::dbNet_create $block "[$gclk getName]_copy_$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[pin_centre [lindex $part 0]]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "cts: $copies gate copies"

# SRAM CAPTURE REGISTERS
# A register that captures an SRAM output is timed from the macro's late
# clock-to-output, so it must stand at the pin. Placement can carry one
# far off: in release-17 u_tstore.s5_t4[35] stood below u_ts3, 354 um from
# its pin on the macro's north edge, and that SRAM read was the worst path
# at 8 ns. Before the gates are placed and the tree is built, each capture
# register more than CAPTURE_REACH um from its pin moves to the pin, just
# outside the macro's halo, and the legalizer below finds its site. The
# register's output then drives its loads from there (LONG REGISTER OUTPUTS).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_reach [um $::env(CAPTURE_REACH)]
set captures_moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$macro getBBox]
  set halo $macro_box
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMax]
        && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
      set halo $box
      break
    }
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
        || ![string match *_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [$register findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set box [$register getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $capture_reach} {
        continue
      }
      if {$pin_y - [$macro_box yMin] > [$macro_box yMax] - $pin_y} {
        set new_y [expr {[$halo yMax] + $row_height}]
      } else {
        set new_y [expr {[$halo yMin] - 2 * $row_height}]
      }
      $register setLocation [expr {$pin_x - [$box dx] / 2}] $new_y
      puts "cts: [$register getName] moved to [$macro getName]/[[$iterm getMTerm] getName] from\
        [format %.0f [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([um 1])}]] um"
      incr captures_moved
    }
  }
}
puts "cts: $captures_moved SRAM capture registers moved to their pins"

# CLOCK GATES
# Each gate stands in the middle of the clock pins that it drives, where the
# tree builder would move it, and is held there, so that the trunk is laid
# out for the places that the gates keep.
set gates {}
foreach iterm [[[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet] getITerms] {
  set gate [$iterm getInst]
  set gclk [[$gate findITerm GCLK] getNet]
  set x 0
  set y 0
  set pins 0
  foreach sink [$gclk getITerms] {
    if {[$sink isInputSignal]} {
      set box [$sink getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
  }
  if {$pins > 0} {
    $gate setLocation [expr {$x / $pins - [[$gate getMaster] getWidth] / 2}] [expr {$y / $pins}]
  }
  lappend gates $gate
}
# The gates take the trunk cells' padding before they are held, so that
# two copies can't stand too close for it once they are fixed.
set_placement_padding -instances [get_cells [lmap gate $gates {$gate getName}]] \
  -left $::env(TRUNK_BUFFER_PADDING) -right $::env(TRUNK_BUFFER_PADDING)
detailed_placement

# Two gates whose clock pins stand in one column, a row or two apart, would
# want the same Metal4 track above their pins, and the router then reaches
# one of them along Metal3. The later gate of such a pair moves east by
# TRUNK_GATE_SHIFT until no two share a column.
proc clock_pin_centre {gate} {
  return [pin_centre [$gate findITerm CLK]]
}
for {set round 1} {$round <= 5} {incr round} {
  set shifted 0
  set columns [lsort -integer -index 1 [lmap gate $gates {list $gate {*}[clock_pin_centre $gate]}]]
  for {set first 0} {$first < [llength $columns]} {incr first} {
    lassign [lindex $columns $first] gate x y
    for {set other [expr {$first + 1}]} {$other < [llength $columns]} {incr other} {
      lassign [lindex $columns $other] other_gate other_x other_y
      if {$other_x - $x >= [um $::env(TRUNK_GATE_COLUMN)]} {
        break
      }
      if {abs($other_y - $y) < [um $::env(TRUNK_GATE_ROWS)]} {
        set box [$other_gate getBBox]
        $other_gate setLocation [expr {[$box xMin] + [um $::env(TRUNK_GATE_SHIFT)]}] [$box yMin]
        incr shifted
      }
    }
  }
  puts "cts: round $round, $shifted gates moved out of a shared clock pin column"
  if {$shifted == 0} {
    break
  }
  detailed_placement
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# TRUNK TOP
# The root buffer stands at the core_clk pin, at the west end of band A. Its
# net runs east along band A and down the west channel to the band B driver,
# whose net runs east along band B. Gates north of the middle row's centre
# line, and those in the west channel beside the middle row, hang on the root
# net; the rest hang on the band B net.
set clock_port [$block findBTerm $::env(CORE_CLOCK_PORT)]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set root [odb::dbInst_create $block $trunk_master clock_trunk_root]
set band_b_driver [odb::dbInst_create $block $trunk_master clock_trunk_band_b]
# The root buffer is held in the row just south of the pin's centre line.
# Left to the legalizer it can land a row north, and the router then jogs
# from the pin to the trunk's slot track on narrow Metal4.
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $pin_centre && [$row_box xMin] <= [$core xMin]
      && ($root_row eq "" || [$row_box yMax] > [[$root_row getBBox] yMax])} {
    set root_row $row
  }
}
if {$root_row eq ""} {
  error "no row lies south of the core_clk pin"
}
set site_width [[$root_row getSite] getWidth]
set root_x [expr {[[$root_row getBBox] xMin] + ([um 2] + $site_width - 1) / $site_width * $site_width}]
$root setOrient [$root_row getOrient]
$root setLocation $root_x [[$root_row getBBox] yMin]
$band_b_driver setLocation [expr {([$core xMin] + $west_edge) / 2}] $band_b_centre
# The nets take names of their own, because a net named like an instance
# stops netlist readers that keep both in one name space.
set root_net [odb::dbNet_create $block clock_trunk_a]
set band_b_net [odb::dbNet_create $block clock_trunk_b]

set gate_pins [$port_net getITerms]
foreach iterm $gate_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  if {$y > $middle_centre || ($x < $west_edge && $y > $middle_bottom)} {
    $iterm connect $root_net
  } else {
    $iterm connect $band_b_net
  }
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
[$band_b_driver findITerm A] connect $root_net
[$band_b_driver findITerm X] connect $band_b_net
$root setPlacementStatus FIRM
$band_b_driver setPlacementStatus PLACED
set_dont_touch [list [$root getName] [$band_b_driver getName]]
puts "cts: [llength $gate_pins] clock gates,\
  [expr {[llength [$root_net getITerms]] - 2}] on the root net,\
  [expr {[llength [$band_b_net getITerms]] - 1}] on the band B net"

# TREES
# The fanout limit of 8 in the kit's Liberty binds clock nets too, so no
# cluster is larger. The trunk rule is given below, not by the builder.
# CTS_LEAF_CELLS, where given, are the cells that drive the sink clusters.
set leaf_cells {}

# MACRO CLOCK OFFSETS
# A read from a macro takes nearly the whole 8 ns cycle, so every macro
# clock pin is built to arrive early by its design offset, and
# MACRO_OFFSET_AIM more to stand inside the offset's window. The tree
# builder takes each offset as a latency on the pin and builds it as skew.
set offsets [open $::env(MACRO_OFFSETS)]
set columns {}
set macro_offsets [dict create]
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set gated 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        set gated 1
      }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$gated && ![dict exists $macro_offsets $name]} {
      error "no design offset for the macro clock pin $name"
    }
  }
}
dict for {pin offset} $macro_offsets {
  set_clock_latency [expr {-($offset + $::env(MACRO_OFFSET_AIM))}] [get_pins $pin]
}
puts "cts: [dict size $macro_offsets] macro clock pins built early"

if {$::env(CTS_LEAF_CELLS) ne ""} {
  set leaf_cells [list -sink_clustering_buffer $::env(CTS_LEAF_CELLS)]
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  {*}$leaf_cells {*}$::env(CTS_TOOL_ARGS)

# A clock with few registers can be left without a tree, and its port then
# drives the registers directly.
foreach clock_name $::env(CLOCK_PORTS) {
  set net [[$block findBTerm $clock_name] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
      -buffer_name ${clock_name}_root -net_name ${clock_name}_root
    puts "cts: $clock_name had no tree, so a root buffer was added"
  }
}

# SCAN ORDER
# Chains were stitched by place before the tree stood. Within the part of
# each chain behind its last lockup, the flops are now taken leaf by leaf,
# so that consecutive flops share a clock buffer where they can and their
# shift paths see no skew. Leaves follow the mean place of their flops in
# the stitched order, so the chain keeps its way out and back.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set chain_file [open $::env(SCAN_CHAINS_FILE)]
set shared 0
set links 0
while {[gets $chain_file line] >= 0} {
  set cells [lassign $line in_port out_port]
  set last_lockup [lsearch -exact -all $cells @lockup]
  set start [expr {$last_lockup eq {} ? 0 : [lindex $last_lockup end] + 1}]
  set flops [lmap name [lrange $cells $start end] {$block findInst $name}]
  set entry [[[lindex $flops 0] findITerm SCD] getNet]
  set position [dict create]
  set place [dict create]
  set index 0
  foreach flop $flops {
    dict lappend position [leaf_of $flop] $index
    dict set place [$flop getName] $index
    incr index
  }
  set order [lsort -command [list apply {{position place a b} {
    set leaf_a [leaf_of $a]
    set leaf_b [leaf_of $b]
    set mean_a [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[dict get $position $leaf_a]] [llength [dict get $position $leaf_a]]]
    set mean_b [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[dict get $position $leaf_b]] [llength [dict get $position $leaf_b]]]
    if {$mean_a != $mean_b} {
      return [expr {$mean_a < $mean_b ? -1 : 1}]
    }
    return [expr {[dict get $place [$a getName]] - [dict get $place [$b getName]]}]
  }} $position $place] $flops]

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $order] - 1}]
  if {[string first $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $last] getName]] >= 0} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {[string first $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $other] getName]] < 0} {
        set swap [lindex $order $other]
        lset order $other [lindex $order $last]
        lset order $last $swap
        break
      }
    }
  }

  # The way out is the input of the buffer that drives the scan output.
  # Buffers and inverters that the repairs put between the old last flop
  # and that buffer can also drive other loads, so the chain's new end
  # joins the port's buffer itself, and what is left without loads goes.
  set exit_pin NULL
  foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set exit_pin [[$iterm getInst] findITerm A]
    }
  }
  if {$exit_pin eq "NULL"} {
    error "chain to $out_port: no buffer drives the port"
  }
  set old_exit [$exit_pin getNet]
  set previous $entry
  set previous_leaf ""
  foreach flop $order {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $previous
    if {[leaf_of $flop] eq $previous_leaf} {
      incr shared
    }
    incr links
    set previous [[$flop findITerm Q] getNet]
    set previous_leaf [leaf_of $flop]
  }
  $exit_pin disconnect
  $exit_pin connect $previous
  while {$old_exit ne $previous} {
    set loads 0
    set driver NULL
    foreach iterm [$old_exit getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || [llength [$old_exit getBTerms]] > 0 || $driver eq "NULL"
        || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_exit
    set old_exit $upstream
  }
}
close $chain_file
puts "cts: scan order by leaf, $shared of $links shift paths within one leaf"

# TRUNK RULE
# Every net from the pin to the gate inputs takes the double-width rule on
# Metal4 and Metal5. The leaf nets below the gates keep the default rule.
source $::env(MFG_TCL_DIR)/clock_trunk.tcl

# The tree builder can put two buffers of one trunk net side by side, and
# the router then joins their inputs on Metal3 below the trunk layers. A
# double-width Metal4 wire also takes the tracks on both sides of its own,
# so trunk cells that stand close leave each other's pins no Metal4 above
# them and the router jogs on Metal3 to reach one. Padding on each side of
# every trunk buffer and of every clock gate on the trunk keeps them apart.
set trunk_buffers {}
set trunk_gates {}
foreach net_name $::mfg_trunk_nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      lappend trunk_buffers [[$iterm getInst] getName]
    } else {
      lappend trunk_gates [[$iterm getInst] getName]
    }
  }
}

# The pins of the two smallest buffers lie about a micron apart, too close
# for a double-width Metal4 wire above each, so the router takes one of the
# trunk nets along Metal3 to reach Metal4. Trunk buffers take the smallest
# size whose output pin reaches far enough from its input.
set trunk_master_min [$db findMaster $::env(TRUNK_BUFFER_MIN)]
set resized 0
foreach name $trunk_buffers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] in $::env(TRUNK_BUFFER_SMALL)} {
    $inst swapMaster $trunk_master_min
    incr resized
  }
}
puts "cts: [llength $trunk_buffers] trunk buffers, $resized resized to $::env(TRUNK_BUFFER_MIN)"
set_placement_padding -instances [get_cells [concat $trunk_buffers $trunk_gates]] \
  -left $::env(TRUNK_BUFFER_PADDING) -right $::env(TRUNK_BUFFER_PADDING)

# PORT BUDGETS
# The constraints put the port delays against the mean arrival at the
# registers once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene func_slow
estimate_parasitics -placement

# TREE REPORTS
# Each clock's latency and skew at both corners, then the insertion below
# every clock gate at the slow corner (earliest and latest late arrival at
# its registers).
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [[lindex $outputs 0] getNet]]
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc report_trees {file} {
  set out [open $file w]
  foreach scene {func_slow func_fast} {
    puts $out "== $scene"
    foreach command [list "report_clock_latency -scenes $scene -digits 3" \
        "report_clock_skew -setup -scenes $scene -digits 3" "report_clock_skew -hold -scenes $scene -digits 3"] {
      with_output_to_variable text {{*}$command}
      puts $out $text
    }
  }
  puts $out "== clock gates, slow corner"
  puts $out [format "%-48s %6s %8s %8s %8s" gate sinks early late spread]
  foreach inst [[ord::get_db_block] getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set arrivals {}
    foreach pin [tree_sinks [$gclk getNet]] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-48s %6d %8.3f %8.3f %8.3f" [$inst getName] [llength $arrivals] \
      $early $late [expr {$late - $early}]]
  }
  close $out
}
report_trees $::env(STAGE_DIR)/tree_built.rpt

# LONG REGISTER OUTPUTS
# Placement can leave a register beside the logic of its D input, far from
# the logic that its Q output drives. The flop then drives the whole wire:
# in release-17 u_vclock.s6_rate[13], a drive-2 flop south of the middle
# row, drove 455 um and 0.28 pF at 0.90 ns of slew to the rate product
# north of it, and the fill's 11% on that wire took the path under zero at
# 8 ns. Every register whose setup slack at its output is under
# LONG_OUTPUT_SLACK, on placement estimates behind the tree, gets a buffer
# beside it for its loads that stand more than LONG_OUTPUT_REACH um off;
# the nearer loads stay on the flop. The repairs below size the buffers
# with the rest, and take out those that do not pay.
estimate_parasitics -placement
set reach [um $::env(LONG_OUTPUT_REACH)]
set long_outputs {}
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set net [$q getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
    if {$distance > $reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$far eq {}} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Q] slack_max]
  if {$slack < $::env(LONG_OUTPUT_SLACK)} {
    lappend long_outputs [list $inst $far $x $y $slack]
  }
}
set stream [open $::env(STAGE_DIR)/long_outputs.rpt w]
foreach entry $long_outputs {
  lassign $entry inst far x y slack
  insert_buffer -load_pins [get_pins $far] -buffer_cell $::env(LONG_OUTPUT_BUFFER) \
    -location [list [expr {$x / double([um 1])}] [expr {$y / double([um 1])}]] \
    -buffer_name long_output -net_name long_output
  puts $stream [format "%-48s %8.3f %3d" [$inst getName] $slack [llength $far]]
}
close $stream
puts "cts: [llength $long_outputs] register outputs buffered for their far loads"

# REPAIR
# Hold is repaired here only where it misses by more than the margin's
# size. The clocks move once more when the routed tree is balanced, and the
# routed repair then pads every end on sign-off's parasitics.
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
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PLACED_HOLD_MARGIN)
set_scene func_slow
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_trees $::env(STAGE_DIR)/tree.rpt
set summary [open $::env(STAGE_DIR)/timing_summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [format %.3f [sta::worst_slack -max -scene $scene]]
  set hold [format %.3f [sta::worst_slack -min -scene $scene]]
  puts $summary "$scene setup $setup hold $hold"
  puts "cts: $scene setup WNS $setup ns, hold WNS $hold ns"
}
close $summary
report_checks -path_delay max -scenes func_slow -group_path_count 10 -digits 3 > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(STAGE_DIR)/hold.rpt

save_stage cts
