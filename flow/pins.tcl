source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)

source $::env(STAGE_DIR)/pin_places.tcl

# CORE CLOCK PIN
# The pin placer snaps to the Metal5 tracks, which lie a third of a track
# off the middle of a slot between two reserved tracks. The core_clk pin is
# moved back to the slot's centre line, where the trunk runs, so that the
# trunk leaves it straight at full width.
set block [ord::get_db_block]
set slot_period [um 1.26]
set slot_offset [expr {[um $::env(M5_RESERVED_OFFSET)] + $slot_period / 2}]
foreach bpin [[$block findBTerm core_clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set half [expr {([$box yMax] - [$box yMin]) / 2}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set slot [expr {round(double($centre - $slot_offset) / $slot_period) * $slot_period + $slot_offset}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x1 [expr {$slot - $half}] $x2 [expr {$slot + $half}]
    puts "pins: core_clk centred on the slot at y [expr {$slot / double([$block getDbUnitsPerMicron])}] um"
  }
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] != "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

save_stage pins
