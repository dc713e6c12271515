source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_wire_values
source $::env(SPARE_PLAN_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster $::env(SCAN_TIE_HIGH_CELL)]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER_CELL)]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# CHAINS
set chain_file [open $::env(STAGE_DIR)/chains.txt]
set chain_index 0
set lockups 0
while {[gets $chain_file line] >= 0} {
  set cells [lassign $line in_port out_port]
  set previous_net [[$block findBTerm $in_port] getNet]
  set previous_inst NULL
  set pending_lockup 0
  foreach name $cells {
    if {$name == "@lockup"} {
      set pending_lockup 1
      continue
    }
    set inst [$block findInst $name]
    if {$pending_lockup} {
      # The latch is open while the launching flop's clock is low, so the
      # next tree captures the old bit half a period later.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain_index}_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain_index}_$lockups"]
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set previous_net [output_net $latch Q]
      set pending_lockup 0
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_inst $inst
  }

  # The RTL ties the scan output low. Its driver is taken out, with the tie
  # cell behind it once nothing else uses it, and a buffer from the last
  # flop drives the port.
  set port_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        set loads 0
        foreach other [$input_net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
          foreach other [$input_net getITerms] {
            odb::dbInst_destroy [$other getInst]
          }
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  place_beside $buffer $previous_inst
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  incr chain_index
}
close $chain_file
puts "stitch: $chain_index chains, $lockups lockup latches"

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce != "NULL" && [port_behind [$sce getNet]] != $::env(SCAN_ENABLE_PORT)} {
    error "[$inst getName]: SCE is not on $::env(SCAN_ENABLE_PORT)"
  }
  set scd [$inst findITerm SCD]
  if {$scd != "NULL" && [$scd getNet] == "NULL"} {
    error "[$inst getName]: scan flop left out of every chain"
  }
}

# SRAM TIES
# Synthesis leaves one tie cell of each value for the whole block, behind
# buffers and inverters, and a repair would give every tied SRAM pin a tie
# cell of its own. The tied pins of each SRAM are taken instead in runs of
# up to SRAM_TIE_PINS neighbours of one value along its pin edge, no wider
# than SRAM_TIE_SPAN, and each run gets one tie cell in front of its middle
# pin. Buffers and inverters left without loads go. The tie nets are held
# whole with dont_touch, so that the repairs leave them.
set tie_masters [dict create 0 [$db findMaster $::env(SRAM_TIE_LOW_CELL)] 1 [$db findMaster $::env(SRAM_TIE_HIGH_CELL)]]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $::env(SRAM_TIE_LOW_CELL) $::env(SRAM_TIE_HIGH_CELL)]
      && ![string match scan_lockup_tie_* [$inst getName]]} {
    lappend ties $inst
  }
}
set macro_pins [dict create]
set logic_pins [dict create]
set drivers {}
foreach tie $ties {
  set value [expr {[[$tie getMaster] getName] eq $::env(SRAM_TIE_HIGH_CELL)}]
  set nets [list [list [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] $value]]
  while {$nets ne {}} {
    set nets [lassign $nets item]
    lassign $item net value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[[$load getMaster] getType] eq "BLOCK"} {
        dict lappend macro_pins [list $load $value] $iterm
      } elseif {[string match sg13g2_buf_* $name]} {
        lappend drivers $load
        lappend nets [list [[$load findITerm X] getNet] $value]
      } elseif {[string match sg13g2_inv_* $name]} {
        lappend drivers $load
        lappend nets [list [[$load findITerm Y] getNet] [expr {!$value}]]
      } else {
        set box [$iterm getBBox]
        dict lappend logic_pins [list [expr {[$box xMin] / [um $::env(LOGIC_TIE_SPAN)]}] \
          [expr {[$box yMin] / [um $::env(LOGIC_TIE_SPAN)]}] $value] $iterm
      }
    }
  }
}

set tie_runs 0
set tie_pins 0
dict for {key pins} $macro_pins {
  lassign $key macro value
  set master [dict get $tie_masters $value]
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set pins [lsort -command [list apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}] $pins]
  set runs {}
  set run {}
  foreach pin $pins {
    if {[llength $run] == $::env(SRAM_TIE_PINS) || ($run ne {}
        && [[$pin getBBox] xMax] - [[[lindex $run 0] getBBox] xMin] > [um $::env(SRAM_TIE_SPAN)])} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  lappend runs $run
  set macro_box [$macro getBBox]
  foreach run $runs {
    # The net takes a name of its own, because a net named like an
    # instance stops netlist and parasitics readers.
    set name "[$macro getName]_tie_$tie_runs"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "[$macro getName]_tied_$tie_runs"]
    [$tie findITerm $output] connect $net
    foreach pin $run {
      $pin disconnect
      $pin connect $net
    }
    set middle [[lindex $run [expr {[llength $run] / 2}]] getBBox]
    set y [expr {[$middle yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2
      ? [$macro_box yMin] - [$master getHeight] : [$macro_box yMax]}]
    $tie setLocation [$middle xMin] $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells $name]
    incr tie_runs
    incr tie_pins [llength $run]
  }
}

# OTHER TIES
# Flops without a reset take their reset pin from a tie cell too, and the
# repairs would give every six of them a tie cell of their own. The other
# tied pins are taken in groups of up to LOGIC_TIE_PINS of one value inside
# squares of LOGIC_TIE_SPAN, each group on one tie cell in its middle, and
# are held whole like the SRAM ties.
set logic_runs 0
set logic_count 0
dict for {key pins} $logic_pins {
  lassign $key column row value
  set master [dict get $tie_masters $value]
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set pins [lsort -command [list apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}] $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $::env(LOGIC_TIE_PINS)} {
    set group [lrange $pins $first [expr {$first + $::env(LOGIC_TIE_PINS) - 1}]]
    set name "tie_${value}_$logic_runs"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "tied_${value}_$logic_runs"]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach pin $group {
      $pin disconnect
      $pin connect $net
      incr x [[$pin getBBox] xMin]
      incr y [[$pin getBBox] yMin]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells $name]
    incr logic_runs
    incr logic_count [llength $group]
  }
}
puts "stitch: $logic_count other tied pins on $logic_runs tie cells"

set removed 0
foreach driver [concat [lreverse $drivers] $ties] {
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "stitch: $tie_pins tied SRAM pins on $tie_runs tie cells, $removed cells left without loads taken out"

# SPARE CELLS
# Each cluster of the spare plan gets one cell of every kind, side by side
# in SPARE_ROWS rows at its centre, with every input on a tie cell so that
# a metal change can lift it. The flop takes its clock from the gated core
# clock whose registers lie nearest, so that the tree gives it a leaf
# nearby and it toggles only while that gate is open: a flop with a tied
# clock would be an unclocked register in the timing checks. Its tied reset
# holds its output at zero. Spares join no scan chain. The gates and tie
# nets are held whole through the repairs.
set spare_tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set spare_tie_output [lindex [lmap mterm [$spare_tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gated_clocks {}
foreach iterm [[[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set sinks {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set box [$sink getBBox]
      lappend sinks [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  lappend gated_clocks [list [[$gate findITerm GCLK] getNet] $sinks]
}
proc nearest_gated_clock {gated_clocks x y} {
  set best ""
  set best_distance 0
  foreach entry $gated_clocks {
    lassign $entry net sinks
    foreach {sink_x sink_y} $sinks {
      set d [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}
set spare_cells 0
foreach cluster $::spare_clusters {
  lassign $cluster cluster_name centre_x centre_y
  set spare_clock_net [nearest_gated_clock $gated_clocks [um $centre_x] [um $centre_y]]
  set spares {}
  foreach kind $::spare_kinds {
    lassign $kind kind_name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster_name}_$kind_name]
    lappend spares $inst
  }

  # Ties, a new one every SPARE_TIE_FANOUT inputs
  set tie_index 0
  set tie_loads $::env(SPARE_TIE_FANOUT)
  set ties {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock_net
        continue
      }
      if {$tie_loads == $::env(SPARE_TIE_FANOUT)} {
        set tie [odb::dbInst_create $block $spare_tie_master spare_${cluster_name}_tie$tie_index]
        set tie_net [odb::dbNet_create $block spare_${cluster_name}_tied$tie_index]
        [$tie findITerm $spare_tie_output] connect $tie_net
        lappend ties $tie
        incr tie_index
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }

  # Rows of cells, centred on the cluster's centre, each cell in turn on
  # the narrowest row, widest cell first
  set cells [concat $spares $ties]
  set rows [lrepeat $::env(SPARE_ROWS) {}]
  set widths [lrepeat $::env(SPARE_ROWS) 0]
  foreach inst [lsort -decreasing -command [list apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }}] $cells] {
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $line [concat [lindex $rows $line] $inst]
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
  }
  for {set line 0} {$line < $::env(SPARE_ROWS)} {incr line} {
    set x [expr {[um $centre_x] - [lindex $widths $line] / 2}]
    set y [expr {[um $centre_y] + ($line - $::env(SPARE_ROWS) / 2) * $row_height}]
    foreach inst [lindex $rows $line] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach tie $ties {
    set_dont_touch [get_nets [[[$tie findITerm $spare_tie_output] getNet] getName]]
  }
  incr spare_cells [llength $cells]
}
puts "stitch: $spare_cells spare cells in [llength $::spare_clusters] clusters"

# PORT BUFFERS
# Every switching port meets a buffer before any logic. The buffer command
# skips ports under case analysis, so scan enable and test mode get theirs
# one at a time, held with dont_touch because later repairs would otherwise
# take them out again.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER_CELL)
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port_name $::env(CONSTANT_PORTS) {
  set net [[$block findBTerm $port_name] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  set_dont_touch [get_cells ${port_name}_port_buffer*]
}

# REPAIR AND LEGALIZATION
# Wide nets (scan enable, resets, tie outputs) get their buffer trees, and
# late paths their buffers and sizes, under ideal clocks. Hold waits for the
# tree. The padding holds through legalization.
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup
source $::env(MFG_TCL_DIR)/padding.tcl
detailed_placement
check_placement

# The spares keep their places from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# New cells take their supplies from the rules that the grid stage stored.
global_connect

save_stage place
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).v
