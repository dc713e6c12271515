# SUPPLY SPREAD
# Writes the rails, their stacks of cuts, the rows and the cells for
# flow/supply_spread.py, which moves cells of the given classes (F flops,
# C clock cells, W only clock cells of the wide current, L other logic)
# off rails whose static drop estimate is over the budget, in mV, then
# places the moved cells where it put them. Tie cells, cells that are held
# (FIRM, LOCKED, FIXED or dont_touch), and flops and logic with less setup
# slack than SUPPLY_SLACK_ROOM are not moved. A clock cell's current comes
# from the timer's power, a flop's and any other cell's from the settings.
# The caller legalises the moved cells and routes their nets again.
proc supply_spread {stage_dir tag classes budget padded padding} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set via1 [$tech findLayer Via1]
  set data [open $stage_dir/supply_${tag}_data.txt w]
  set rail_width 0
  foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set cut_on_via1 0
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] == $via1} {
              set cut_on_via1 1
            }
          }
          if {$cut_on_via1} {
            puts $data "S $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
          }
        } elseif {[$box getTechLayer] == $metal1 && [$box getDX] > [$box getDY]} {
          set rail_width [$box getDY]
          puts $data "R $net_name [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]"
        }
      }
    }
  }
  if {$rail_width == 0} {
    error "supply spread: no Metal1 rails"
  }
  puts $data "T [$block getDbUnitsPerMicron] $rail_width"
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $data "W [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set scene [sta::cmd_scene]
  set counts [dict create F 0 C 0 L 0 P 0 timing 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
      }
    }
    set watts 0
    if {$output_net eq "" || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
      set class P
    } elseif {[$output_net getSigType] eq "CLOCK" || [$master getName] eq $::env(CLOCK_GATE_CELL)} {
      set class C
      set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    } elseif {[$master isSequential]} {
      set class F
    } else {
      set class L
    }
    dict incr counts $class
    set status [$inst getPlacementStatus]
    # A flop or logic cell on a path with less setup slack than the room
    # stays, so that the spread lengthens no path that the repair then
    # has to buffer again.
    if {$class in {F L} && $class in $classes && $status eq "PLACED"} {
      set worst 1e9
      foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $::env(SUPPLY_SLACK_ROOM)} {
        set status HELD_FOR_TIMING
        dict incr counts timing
      }
    }
    if {$status eq "PLACED" && ![$inst isDoNotTouch] && $class in $classes} {
      set move M
    } elseif {$status eq "PLACED" && ![$inst isDoNotTouch] && $class eq "C" && "W" in $classes} {
      set move W
    } else {
      set move H
    }
    set pad [expr {[$inst getName] in $padded ? $padding * $site_width : 0}]
    set box [$inst getBBox]
    puts $data "I [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $move $class $watts $pad"
  }
  close $data
  puts "supply spread: [dict get $counts F] flops, [dict get $counts C] clock cells, [dict get $counts L] other cells,\
    [dict get $counts timing] held for their setup slack"

  set command [list $::env(SUPPLY_SPREAD_PYTHON) flow/supply_spread.py --data $stage_dir/supply_${tag}_data.txt \
    --tech-lef $::env(TECH_LEF) --moves $stage_dir/supply_${tag}_moves.txt --report $stage_dir/supply_${tag}.rpt \
    --budget $budget --volts $::env(SUPPLY_POWER_VOLTS) \
    --flop-power $::env(SUPPLY_FLOP_POWER) --logic-power $::env(SUPPLY_LOGIC_POWER) \
    --clock-scale $::env(SUPPLY_CLOCK_SCALE) --rows $::env(SUPPLY_SPREAD_ROWS) \
    --reach $::env(SUPPLY_SPREAD_REACH) --max-moves $::env(SUPPLY_SPREAD_MOVES) \
    --window $::env(SUPPLY_SPREAD_WINDOW) --wide-current $::env(SUPPLY_WIDE_CURRENT) \
    --wide-rows $::env(SUPPLY_WIDE_ROWS) --wide-reach $::env(SUPPLY_WIDE_REACH) \
    --wide-budget $::env(SUPPLY_WIDE_BUDGET)]
  puts [exec {*}$command]

  set moves [open $stage_dir/supply_${tag}_moves.txt]
  set moved 0
  while {[gets $moves line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "supply spread: no cell $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
  }
  close $moves
  return $moved
}
