set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)

# LIBRARIES OF ONE CORNER
# Each timing view is written in a session with only its own corner loaded.
# With several corners in one session the faster views take the slow
# corner's clock-to-output, which would hide hold misses at the chip.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

if {$::env(HANDOFF_VIEW) eq "layout"} {

  # ABSTRACT
  # Every occupied layer is blocked over the whole outline. The Metal5
  # blockage is cut back to leave the reserved tracks open afterwards.
  write_abstract_lef -bloat_occupied_layers $out/run/$top.occupied.lef

  # NETLISTS
  # Fill and tap cells carry no logic, so the logical netlist leaves them
  # out. Antenna diodes stay in it, because the parasitics end on their
  # pins and a timer would otherwise drop those loads with a warning each.
  # The netlist with supplies keeps every cell, for LVS.
  set physical_types {CORE_SPACER CORE_WELLTAP}
  set physical_masters {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in $physical_types} {
      lappend physical_masters $master
    }
  }
  puts "handoff: physical-only masters $physical_masters"
  write_verilog -remove_cells $physical_masters $out/netlist/$top.v
  write_verilog -include_pwr_gnd $out/netlist/$top.pg.v

} else {

  # TIMING MODEL
  set corner $::env(HANDOFF_CORNER)
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  puts "handoff: $corner parasitics $::env(HANDOFF_SPEF)"
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/lib/${top}_$corner.lib

  report_checks -path_delay max -group_path_count 5 -digits 3 > $out/lib/${top}_$corner.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out/lib/${top}_$corner.hold.rpt
  puts [format "handoff: %s setup WNS %.3f hold WNS %.3f" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
