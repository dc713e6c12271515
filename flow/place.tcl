source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_wire_values

# PADDING
# The rule scripts list the masters with five or more signal pins.
source $::env(MFG_TCL_DIR)/padding.tcl

# WEST CHANNEL CORNER
# The top of the west channel lies level with the pin edge of the middle
# row's west SRAM. Cells there, and the tie cells that its west pins draw,
# filled the Metal3 and Metal5 tracks round the corner of its halo, where
# the nets between the channel and band A also turn. A hard blockage keeps
# that corner of the channel free.
set block [ord::get_db_block]
set corner_macro [$block findInst [lindex $::env(ROW_M) 0].u_mem]
if {$corner_macro eq "NULL"} {
  error "no SRAM at the west end of the middle row"
}
set macro_box [$corner_macro getBBox]
set keepout [um $::env(CHANNEL_CORNER_KEEPOUT)]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMax]
      && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$macro_box yMax] - $keepout}] \
      [$box xMin] [$box yMax]
    puts "place: corner blockage west of [$corner_macro getName]"
    break
  }
}

# The placer's own buffering and sizing is left out. At this clock it put
# in some 5,900 buffers, and the repairs after placement buffer only the
# nets that need it.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# SCAN CELLS FOR STITCHING
# One line per scan flop: name, centre, clock port behind its clock pin, and
# the scan ports with their places.
set block [ord::get_db_block]
set out [open $::env(STAGE_DIR)/scan_cells.txt w]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $out "flop [$inst getName] $x $y [port_behind [[$inst findITerm CLK] getNet]]"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string first "$::env(SCAN_IN_PORT)\[" $name] == 0 || [string first "$::env(SCAN_OUT_PORT)\[" $name] == 0} {
    set box [$bterm getBBox]
    puts $out "port $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
close $out

save_stage global
