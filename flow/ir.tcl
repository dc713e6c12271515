source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_wire_values
estimate_parasitics -placement

# ACTIVITY
# Inputs toggle in one cycle out of five, and every register output as the
# timer propagates it, for a load near the sustained record rate.
set_power_activity -input -activity 0.2
report_power > $::env(STAGE_DIR)/power.rpt

# SOURCES
# The chip feeds the block where its TopMetal2 straps cross TopMetal1 straps
# of their own supply. The chip's straps alternate between VDD and VSS,
# which gives sign-off's feed points.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set die [$block getDieArea]
set step [um $::env(IR_SOURCE_PITCH)]
set summary [open $::env(STAGE_DIR)/ir_summary.txt w]
set first [expr {[$die yMin] + [um $::env(IR_SOURCE_OFFSET)]}]
foreach {net_name volts} [list $::env(POWER_NET) $::env(IR_SUPPLY_VOLTS) $::env(GROUND_NET) 0] {
  set sources [open $::env(STAGE_DIR)/sources_$net_name.txt w]
  set count 0
  set strap_y [expr {$net_name eq $::env(POWER_NET) ? $first : $first + $step}]
  set fed {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $top_metal1 || [$box getDY] < [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [um 1]}]
      for {set y $strap_y} {$y < [$die yMax]} {incr y [expr {2 * $step}]} {
        if {$y > [$box yMin] && $y < [$box yMax] && [lsearch -exact $fed "$x $y"] < 0} {
          puts $sources "$x, [expr {$y / double([um 1])}], 2, $volts"
          lappend fed "$x $y"
          incr count
        }
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $::env(STAGE_DIR)/sources_$net_name.txt \
    -voltage_file $::env(STAGE_DIR)/ir_$net_name.csv
  puts $summary "$net_name sources $count"
}
close $summary
