set task $::env(FILL_TIMING_TASK)
read_db $::env(FILL_TIMING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet $::env(GROUND_NET)]
if {$ground eq "NULL"} {
  error "no net $::env(GROUND_NET) in $::env(FILL_TIMING_DB)"
}

proc fill_boxes {net} {
  set counts [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] eq "FILLWIRE"} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  return $counts
}

if {$task eq "insert"} {

  # FILL AS GROUNDED SPECIAL WIRING
  # The extractor treats no floating metal, so each fill box becomes a
  # shape of the ground net's special wiring, typed as fill so that it can
  # be counted again after the database is read back.
  if {[dict size [fill_boxes $ground]] > 0} {
    error "$::env(FILL_TIMING_DB) holds fill already"
  }
  set units [$block getDefUnits]
  set wire [odb::dbSWire_create $ground ROUTED]
  set stream [open $::env(FILL_TIMING_SHAPES)]
  set inserted 0
  while {[gets $stream line] >= 0} {
    lassign $line name left bottom right top
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        error "no layer $name in the technology"
      }
    }
    odb::dbSBox_create $wire $layers($name) [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
      [expr {round($right * $units)}] [expr {round($top * $units)}] FILLWIRE
    incr inserted
  }
  close $stream
  puts "fill-timing: inserted $inserted"
  write_db $::env(FILL_TIMING_OUTPUT)

} else {

  # FILL IN THE DATABASE
  set counts [fill_boxes $ground]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set count 0
    if {[dict exists $counts $name]} {
      set count [dict get $counts $name]
    }
    puts "fill-timing: fill $name $count"
  }

  # VIA RESISTANCE
  # The database holds a tenth of sign-off's resistance on every via layer
  # above Cont (2 ohm a cut on Via1 to Via4). Each cut layer is set to
  # sign-off's value before extraction, so that both see the same wires.
  set cuts $::env(FILL_TIMING_CUT_RESISTANCE)
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && ![dict exists $cuts [$layer getName]]} {
      error "no resistance given for cut layer [$layer getName]"
    }
  }
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "$name is no cut layer of the technology"
    }
    set before [$layer getResistance]
    $layer setResistance $ohms
    puts "fill-timing: cut $name $before [$layer getResistance]"
  }

  # PARASITICS
  puts "fill-timing: rules $::env(RCX_RULES)"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FILL_TIMING_SPEF)

  # NETLIST
  # As in the hand-off, fill and tap cells are left out of the netlist.
  set physical_masters {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters $master
    }
  }
  write_verilog -remove_cells $physical_masters $::env(FILL_TIMING_NETLIST)
  puts "fill-timing: done"
}
