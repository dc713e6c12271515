source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_wire_values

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

# New cells take their supplies from the rules that the grid stage stored.
global_connect

save_stage place
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).v
