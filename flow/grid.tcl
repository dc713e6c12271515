source flow/common.tcl
read_libraries
read_db $::env(STAGE_INPUT)

# SUPPLIES
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD!$}
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDDARRAY!$}
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# METAL5 PLACES
# The reserved tracks lie midway between cell rails, so a Metal5 stripe that
# is centred on a rail, or a whole number of rows from one, keeps clear of
# them.
source $::env(MFG_TCL_DIR)/grid_rules.tcl
set stripe_width $::env(GRID_STRIPE_WIDTH)
if {$stripe_width > $::mfg_metal5_stripe_max_width} {
  error "Metal5 stripes of $stripe_width um break the reserved-track spacing"
}
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([um 1])}]
set stripe_gap [expr {$row_height - $stripe_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_STRAP_PITCH) -offset [expr {$::env(GRID_STRAP_PITCH) / 4.0}]

# A rail reaches TopMetal1 through one cut a layer, so that its Metal5
# landing is a single pad.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_rows 1 -max_columns 1

# SRAM GRID
# The SRAM supply pins run north to south on Metal4, so Metal5 stripes cross
# them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo $::env(HALO_OTHER_EDGE) -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_width -spacing $stripe_gap \
  -pitch $::env(GRID_MACRO_STRIPE_PITCH) -offset 0 -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set top_via1 [$tech findLayer TopVia1]

# CORE STRIPES
# The grid would drop Metal5 stripes that join nothing, so they are drawn
# here, on a ground rail and the supply rail above it once in every few
# rows. The rail stacks land on them at every strap, and they stop at the
# SRAM halos.
set metal1 [$tech findLayer Metal1]
set rail_net [dict create]
set strap_x [dict create]
foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  dict set strap_x $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] == $metal1} {
        dict set rail_net [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
      } elseif {[$box getTechLayer] == $top_metal1 && [$box getDY] > [$box getDX]} {
        dict lappend strap_x $net_name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

# A piece is drawn only where it crosses a strap of its own net.
proc draw_stripe {swire layer x1 x2 y half_width straps} {
  set margin [um 0.75]
  foreach x $straps {
    if {$x > $x1 + $margin && $x < $x2 - $margin} {
      odb::dbSBox_create $swire $layer $x1 [expr {$y - $half_width}] $x2 [expr {$y + $half_width}] STRIPE
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set row_step [um $row_height]
set rows_per_pitch [expr {round($::env(GRID_STRIPE_PITCH) / $row_height)}]
set half_width [expr {[um $stripe_width] / 2}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_stripes 0
for {set row 0} {[$core yMin] + $row * $row_step <= [$core yMax]} {incr row} {
  set y [expr {[$core yMin] + $row * $row_step}]
  if {$row % $rows_per_pitch > 1 || ![dict exists $rail_net $y]} {
    continue
  }
  set net_name [dict get $rail_net $y]
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$y + $half_width > $ky1 && $y - $half_width < $ky2} {
      lappend cuts [list $kx1 $kx2]
    }
  }
  lappend cuts [list [$core xMax] [$core xMax]]
  set x [$core xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut kx1 kx2
    if {$kx1 > $x} {
      incr core_stripes [draw_stripe $swire $metal5 $x $kx1 $y $half_width [dict get $strap_x $net_name]]
    }
    set x [expr {max($x, $kx2)}]
  }
}
puts "grid: $core_stripes core stripe pieces"

# LANDINGS
# Over the SRAMs no rail stack joins a stripe to the straps. A TopVia1 cut
# needs 0.1 um of Metal5 around it, more than a stripe gives, so the grid
# draws no via there. Each crossing gets the kit's single-cut via instead,
# whose 0.62 um landing is shorter than the 1 um run at which the wide
# spacing to the reserved tracks applies.
# A stripe on a macro's edge row can lie within half a pad of a strap's
# end. The 1.5 um TopMetal1 pad would then stick out under the 1.64 um
# minimum width (TM1.a), so the strap is lengthened over the pad.
set via [$tech findVia TopVia1EWNS]
set pad_half 0
foreach via_box [$via getBoxes] {
  if {[$via_box getTechLayer] == $top_metal1} {
    set pad_half [expr {max($pad_half, [$via_box yMax])}]
  }
}
set strap_extensions 0
set landings 0
foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set net [$block findNet $net_name]
  set stripes {}
  set straps {}
  set existing [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] == $top_via1} {
            dict set existing "[$via_box xMin] [$via_box yMin]" 1
          }
        }
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] == $metal5 && [$box getDX] > [$box getDY]} {
        lappend stripes $rect
      } elseif {[$box getTechLayer] == $top_metal1 && [$box getDY] > [$box getDX]} {
        lappend straps $rect
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set cut [um 0.42]
  foreach stripe $stripes {
    lassign $stripe sx1 sy1 sx2 sy2
    set y [expr {($sy1 + $sy2) / 2}]
    foreach strap $straps {
      lassign $strap tx1 ty1 tx2 ty2
      set x [expr {($tx1 + $tx2) / 2}]
      if {$x <= $sx1 || $x >= $sx2 || $y <= $ty1 || $y >= $ty2} {
        continue
      }
      set taken 0
      dict for {corner value} $existing {
        lassign $corner cx cy
        if {$cx < $tx2 && $cx + $cut > $tx1 && $cy < $sy2 && $cy + $cut > $sy1} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr landings
        if {$y - $pad_half < $ty1 || $y + $pad_half > $ty2} {
          odb::dbSBox_create $swire $top_metal1 $tx1 [expr {min($ty1, $y - $pad_half)}] \
            $tx2 [expr {max($ty2, $y + $pad_half)}] STRIPE
          incr strap_extensions
        }
      }
    }
  }
}
puts "grid: $landings stripe landings, $strap_extensions straps lengthened over a landing"

# WEST END STACKS
# The west end of a rail on the core's edge reaches TopMetal1 only through
# the stack at its first strap of its supply, and the ingress port buffers
# and the trunk root stand on that end. The first ground strap stands 30 um
# in from the core's edge. The first power strap stands 10 um in, under
# the trunk root, whose current at 125 MHz took the power rail beside it
# to 2.56 mV (runs/release-11.rst). A second stack of single cuts beside
# the first, inside the same strap, halves that resistance. Its Metal5 pad
# stays a separate 0.62 um square, 0.58 um from the first, so that neither
# runs 1 um beside a reserved track.
set stack_vias [list [$tech findVia Via1_s] [$tech findVia Via2_s] [$tech findVia Via3_s] \
  [$tech findVia Via4_s] $via]
set stack_shift [um 1.2]
foreach supply [list $::env(GROUND_NET) $::env(POWER_NET)] {
  set net [$block findNet $supply]
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] == $top_metal1 && [$box getDY] > [$box getDX]} {
        lappend straps $rect
      } elseif {[$box getTechLayer] == $metal1 && [$box getDX] > [$box getDY] && [$box xMin] == [$core xMin]} {
        lappend rails $rect
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set west_stacks 0
  foreach rail $rails {
    lassign $rail rx1 ry1 rx2 ry2
    set y [expr {($ry1 + $ry2) / 2}]
    set first {}
    foreach strap $straps {
      lassign $strap tx1 ty1 tx2 ty2
      if {$tx1 < $rx1 || $tx2 > $rx2 || $y - $pad_half < $ty1 || $y + $pad_half > $ty2} {
        continue
      }
      if {$first eq {} || $tx1 < [lindex $first 0]} {
        set first $strap
      }
    }
    if {$first eq {}} {
      continue
    }
    lassign $first tx1 ty1 tx2 ty2
    set x [expr {($tx1 + $tx2) / 2 - $stack_shift}]
    if {$x - $pad_half < $tx1} {
      error "grid: the second stack at ([expr {$x / double([um 1])}], [expr {$y / double([um 1])}]) um overhangs its strap"
    }
    foreach stack_via $stack_vias {
      odb::dbSBox_create $swire $stack_via $x $y STRIPE
    }
    incr west_stacks
  }
  puts "grid: $west_stacks second stacks at the west ends of the $supply rails"
}

# CHECK
foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  check_power_grid -net $net_name
}

save_stage grid
