set task $::env(HANDOFF_TASK)

proc report_line {args} {
  puts "handoff: [join $args]"
}

# LIBRARIES
# Every session loads one corner. With several corners in one session the
# clock arrivals of one corner took another's in part, so the reference
# register is chosen from one session a corner.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
  report_line read liberty $lib
}

# NETLIST AND PARASITICS
if {$task eq "wrapper"} {
  if {$::env(HANDOFF_BLOCK_VIEW) eq "model"} {
    read_liberty $::env(HANDOFF_MODEL)
    report_line read model $::env(HANDOFF_MODEL)
  } else {
    read_verilog $::env(HANDOFF_NETLIST)
    report_line read netlist $::env(HANDOFF_NETLIST)
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design $::env(HANDOFF_WRAPPER_TOP)
  report_line read netlist $::env(HANDOFF_WRAPPER)
  if {$::env(HANDOFF_BLOCK_VIEW) eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
    report_line read parasitics $::env(HANDOFF_SPEF)
  }
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN_TOP)
  report_line read netlist $::env(HANDOFF_NETLIST)
  read_spef $::env(HANDOFF_SPEF)
  report_line read parasitics $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# A handed-off SDC must read on its own. Its session therefore has no
# source command and no CORE_PERIOD, so a file that reads another one or
# takes the period from the environment fails here as it would on the
# chip's machine, and reading goes on past an error so that every failing
# line is listed. The block's own constraints source the sign-off SDC
# procedure, take the grade's period and time against the built tree.
if {$task eq "reference" || $::env(HANDOFF_SDC_KIND) eq "block"} {
  set ::clock_tree_built 1
  report_line read period $::env(CORE_PERIOD)
} else {
  unset -nocomplain ::env(CORE_PERIOD)
  rename source ::handoff_source
  proc source {args} {
    error "source [join $args] is not allowed in a handed-off SDC"
  }
  set ::sta_continue_on_error 1
}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  foreach line [split $message "\n"] {
    report_line sdc-error $line
  }
} else {
  report_line read sdc $::env(HANDOFF_SDC)
}

# REFERENCE REGISTERS
# At this session's corner: the register that the sign-off SDC procedure
# picks, the mean arrival, and the early and late rising arrival at every
# register clock pin of the clock, from which flow/handoff.py picks one register for
# all corners.
if {$task eq "reference"} {
  set corner $::env(HANDOFF_CORNER)
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      report_line sdc-error at_mean_arrival $name gave $words
      continue
    }
    report_line pick $name $corner [get_full_name [lindex $words 3]]
    report_line mean $name $corner [format %.4f [mean_clock_arrival $name]]
    set pins [all_registers -clock $name -clock_pins]
    if {[lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [lindex $words 3]]] < 0} {
      lappend pins [lindex $words 3]
    }
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        report_line arrival $name $corner [get_full_name $pin] [format %.5f $early] [format %.5f $late]
      }
    }
  }
  report_line done
  exit
}

# SETUP CHECK
# Every finding of check_setup is echoed, so that the log parser fails on
# it by name.
set findings [file join [file dirname $::env(HANDOFF_OUTPUT)] [file tail $::env(HANDOFF_OUTPUT)].setup]
check_setup -verbose > $findings
set stream [open $findings]
foreach line [split [string trimright [read $stream]] "\n"] {
  if {$line ne ""} {
    report_line check-setup $line
  }
}
close $stream
file delete $findings

# PORT PATHS
# The worst setup and hold slack of the paths from each input and to each
# output, or none where the port starts or ends no timed path.
proc worst_slack {direction delay object} {
  set ends [find_timing_paths -$direction $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

if {$task eq "wrapper"} {
  set map [open $::env(HANDOFF_WRAPPER_MAP)]
  foreach {port direction flop} [read $map] {
    if {$direction eq "input"} {
      set pin [get_pins $flop/CLK]
      report_line slack $port [worst_slack from max $pin] [worst_slack from min $pin]
    } else {
      set pin [get_pins $flop/D]
      report_line slack $port [worst_slack to max $pin] [worst_slack to min $pin]
    }
  }
  close $map
} else {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach object [all_inputs] {
    set port [get_full_name $object]
    if {$port ni $clock_ports} {
      report_line slack $port [worst_slack from max $object] [worst_slack from min $object]
    }
  }
  foreach object [all_outputs] {
    report_line slack [get_full_name $object] [worst_slack to max $object] [worst_slack to min $object]
  }

  # CLOCK INSERTION
  # Earliest and latest arrival over the registers of each clock, SRAMs
  # included, with the derates applied.
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} {
      report_line sdc-error clock [get_name $clock] reaches no register
      continue
    }
    report_line latency [get_name $clock] registers [llength $early] \
      earliest [format %.4f [tcl::mathfunc::min {*}$early]] latest [format %.4f [tcl::mathfunc::max {*}$late]]
  }
}
report_line done
