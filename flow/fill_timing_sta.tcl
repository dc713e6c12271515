proc report_line {args} {
  puts "fill-timing: [join $args]"
}

# ONE CORNER
foreach lib $::env(FILL_TIMING_LIBS) {
  read_liberty $lib
  report_line read liberty $lib
}
read_verilog $::env(FILL_TIMING_NETLIST)
link_design $::env(DESIGN_TOP)
report_line read netlist $::env(FILL_TIMING_NETLIST)
read_spef $::env(FILL_TIMING_SPEF)
report_line read parasitics $::env(FILL_TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
report_line read sdc $::env(FILL_TIMING_SDC)
foreach clock [all_clocks] {
  report_line period [get_name $clock] [format %.4f [get_property $clock period]]
}

# ANNOTATION
# Both extractions must leave the same drivers without parasitics, which
# here are the unused SRAM outputs.
set annotation [file rootname $::env(FILL_TIMING_OUTPUT)].annotation
report_parasitic_annotation > $annotation
set stream [open $annotation]
foreach line [split [string trim [read $stream]] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    report_line annotation [string map {" " _} $kind] $count
  }
}
close $stream
file delete $annotation

# WORST PATHS
# Setup takes in every late check (setup, recovery, output and max delay),
# hold every early one.
proc worst_path {delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

foreach {check delay} {setup max hold min} {
  set worst [worst_path $delay]
  if {$worst eq ""} {
    report_line $check none
  } else {
    lassign $worst slack start end
    report_line $check [format %.4f $slack] $start $end
  }
}

# SIGN-OFF PATHS
# The worst paths that sign-off names for this mode and corner, timed
# here as they stand.
set stream [open $::env(FILL_TIMING_REFERENCES)]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line check start end
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set from [get_pins -quiet $start]
  set through -through
  if {![llength $from]} {
    set from [get_ports -quiet $start]
    set through -from
  }
  set to [get_pins -quiet $end]
  if {![llength $to]} {
    set to [get_ports -quiet $end]
  }
  set slacks {}
  if {[llength $from] && [llength $to]} {
    foreach path [find_timing_paths $through $from -to $to -path_delay $delay] {
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
  }
  if {[llength $slacks]} {
    report_line reference $check [format %.4f [tcl::mathfunc::min {*}$slacks]] $start $end
  } else {
    report_line reference $check none $start $end
  }
}
close $stream

# LIMITS
# The worst pins against the slew, capacitance and fanout limits, which
# are the tighter of Liberty's and the SDC's, and the number of pins over
# each.
report_line units [sta::unit_scale_suffix time] [sta::unit_scale_suffix capacitance]
set limits [file rootname $::env(FILL_TIMING_OUTPUT)].limits
report_check_types -max_slew -max_capacitance -max_count $::env(FILL_TIMING_LIMIT_PINS) \
  -digits 4 -no_line_splits > $limits
set stream [open $limits]
set kind ""
foreach line [split [read $stream] "\n"] {
  if {$line in {"max slew" "max capacitance"}} {
    set kind [lindex $line 1]
  } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
      -> pin limit value margin]} {
    report_line limit $kind $pin $value $limit $margin
  } elseif {$kind ne "" && [string trim $line] ne "" && ![regexp {^(Pin\s|-+$)} $line]} {
    report_line unread limit line [string map {" " _} $line]
  }
}
close $stream
file delete $limits
report_line over slew [sta::max_slew_violation_count]
report_line over capacitance [sta::max_capacitance_violation_count]

# FANOUT
# An antenna diode loads a net but drives nothing, and sign-off counts it
# as capacitance and not as fanout, so each output's fanout here is its
# loads other than antenna diodes. The timer's limit of each output is
# read from its full list, which holds every output with a load.
set limits [file rootname $::env(FILL_TIMING_OUTPUT)].fanout
report_check_types -max_fanout -max_count 1000000 -digits 4 -no_line_splits > $limits
set stream [open $limits]
set fanouts {}
set listed 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)(\s+-?[\d.]+)?\s+\((MET|VIOLATED)\)$} $line -> pin limit]} {
    set limit [expr {int(round($limit))}]
    set driver [get_pins -quiet $pin]
    if {$driver eq ""} {
      set net [get_nets $pin]
    } else {
      set net [get_nets -of_objects $driver]
    }
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne $::env(ANTENNA_CELL)} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    lappend fanouts [list $pin $loads $limit [expr {$limit - $loads}]]
    incr listed
  } elseif {[string trim $line] ne "" && ![regexp {^(max fanout|Pin\s|-+$)} $line]} {
    report_line unread limit line [string map {" " _} $line]
  }
}
close $stream
file delete $limits
if {$listed == 0} {
  report_line unread limit line no_fanout_list
}
set fanouts [lsort -integer -index 3 $fanouts]
foreach row [lrange $fanouts 0 [expr {$::env(FILL_TIMING_LIMIT_PINS) - 1}]] {
  report_line limit fanout {*}$row
}
set over 0
foreach row $fanouts {
  if {[lindex $row 3] < 0} {
    incr over
  }
}
report_line over fanout $over

# WORST SLEW
# A pin of the clock network counts as a clock pin, every other pin and
# port as a data pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set worst [dict create clock {-1 none} data {-1 none}]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set slew [get_property $port slew_max]
  if {$slew eq ""} {
    continue
  }
  set kind [expr {[get_full_name $port] in $clock_ports ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $port]]
  }
}
foreach kind {clock data} {
  lassign [dict get $worst $kind] slew pin
  report_line slew $kind [format %.4f $slew] $pin
}
report_line done
