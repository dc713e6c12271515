foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

# CLOCK PATH LIMITS
# The constraints are read through a wrapper that notes every transition
# limit set on clocks, because the timer offers no query for it afterwards.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  set value ""
  set objects {}
  foreach word $args {
    if {[string match -* $word]} {
      continue
    } elseif {$value eq ""} {
      set value $word
    } else {
      set objects $word
    }
  }
  if {[lsearch -exact $args -data_path] < 0} {
    foreach object $objects {
      if {![catch {get_name $object} name] && [llength [get_clocks -quiet $name]] > 0} {
        dict set clock_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# LATE DERATE
# The SRAM clock offsets are judged at nominal delay, so the late derate
# that the constraints set on every path is noted. A derate on some paths
# or objects alone would leave the offsets without one factor, so it stops
# the session.
set late_derate 1.0
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  global late_derate
  set words [lsearch -all -inline -not -glob $args -*]
  set flags [lsearch -all -inline -glob $args -*]
  if {[llength $words] != 1 || [llength [lsearch -all -inline -not -regexp $flags {^-(early|late)$}]] > 0} {
    error "set_timing_derate $args: only a derate on every path is understood"
  }
  if {"-late" in $flags || "-early" ni $flags} {
    set late_derate [lindex $words 0]
  }
  uplevel 1 [list sdc_set_timing_derate {*}$args]
}

if {$::env(CLOCK_TREE) == 1} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)

# PARASITICS
# Every corner's file holds the same nominal extraction, and its *C_UNIT
# header carries the corner's capacitance scale. A file whose scale is not
# the corner's stops the session, so that no corner is timed at the wrong RC.
if {$::env(CLOCK_SPEF) ne ""} {
  set spef [open $::env(CLOCK_SPEF)]
  set unit ""
  for {set line 0} {$line < 100 && [gets $spef text] >= 0} {incr line} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text -> unit]} {
      break
    }
  }
  close $spef
  if {$unit eq "" || abs($unit - $::env(CLOCK_RC_SCALE)) > 1e-6} {
    error "$::env(CLOCK_SPEF): capacitance unit '$unit PF', but the corner takes $::env(CLOCK_RC_SCALE) PF"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF), capacitance unit $unit PF"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Before the tree is built the clock nets are timed as they stand, so
# that the figures show the unbuffered nets and not an ideal clock.
if {$::env(CLOCK_TREE) != 1} {
  set_propagated_clock [all_clocks]
}

# TREE PINS
# From each clock port through buffers, inverters and the clock pins of
# clock gates. Every other input reached is a sink (a clock pin), a load
# without outputs (an antenna diode) or other logic. Each row carries the
# nearest clock gate above it and the number of buffers and inverters
# between that gate (or the port) and the pin.
proc tree_pins {port} {
  set rows [list [list [get_full_name [get_ports $port]] port - - 0]]
  set nets [list [list [get_nets -of_objects [get_ports $port]] - 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gate depth
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      set master [get_name $lib_cell]
      set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
      set clock_gate [expr {[get_property $lib_cell is_clock_gate] && [get_property $pin is_clock]}]
      if {!$buffer && !$clock_gate} {
        if {[get_property $pin is_register_clock]} {
          set kind sink
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
          set kind load
        } else {
          set kind other
        }
        lappend rows [list [get_full_name $pin] $kind $master $gate $depth]
        continue
      }
      if {$clock_gate} {
        lappend rows [list [get_full_name $pin] gate $master $gate $depth]
        set below [list [get_full_name $cell] 0]
      } else {
        lappend rows [list [get_full_name $pin] tree $master $gate $depth]
        set below [list $gate [expr {$depth + 1}]]
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend rows [list [get_full_name $output] tree $master {*}$below]
        # A load cell's output is open, and the timer names its net NULL.
        set output_net [get_nets -quiet -of_objects $output]
        if {[llength $output_net] > 0 && $output_net ne "NULL"} {
          lappend nets [list $output_net {*}$below]
        }
      }
    }
  }
  return $rows
}

# CAPTURE REGISTERS
# The clock pins of the registers whose data input an SRAM port's read
# data reaches directly or through buffers. Inverters count as buffers,
# because the repair buffers long nets with pairs of them.
proc capture_clock_pins {clock_pin} {
  regexp {^(.*)/([A-Z]+)_CLK$} $clock_pin -> instance port
  set nets {}
  foreach output [get_pins -quiet $instance/${port}_DOUT*] {
    lappend nets {*}[lsearch -all -inline -not -exact [get_nets -quiet -of_objects $output] NULL]
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets {*}[lsearch -all -inline -not -exact [get_nets -quiet -of_objects $output] NULL]
        }
        continue
      }
      if {![get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]
          || [get_property $lib_cell is_clock_gate] || [get_property $pin is_clock]} {
        continue
      }
      foreach register_pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $register_pin is_register_clock]} {
          dict set found [get_full_name $register_pin] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# MEASUREMENT
# One row per pin: slew at this corner, and the late rising arrival (with
# the derates) at sinks and at the clock pins of clock gates.
set out [open $::env(CLOCK_OUT) w]
set macro_pins {}
puts $out "note\tstage\t$::env(CLOCK_STAGE)"
puts $out "note\tparasitics\t$parasitics"
puts $out "note\tlate_derate\t$late_derate"
dict for {clock value} $clock_limits {
  puts $out "limit\t$clock\t$value"
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    foreach row [tree_pins [get_full_name $source]] {
      lassign $row pin_name kind master gate depth
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} {
        set pin [get_ports $pin_name]
      }
      set slew [get_property $pin slew_max]
      set arrival ""
      if {$kind in {sink gate}} {
        set arrival [get_property $pin arrival_max_rise]
      }
      puts $out "pin\t$name\t$kind\t$pin_name\t$master\t$slew\t$arrival\t$gate\t$depth"
      if {$kind eq "sink" && [get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} {
        lappend macro_pins [list $name $pin_name]
      }
    }
  }
}

# One row for each capture register of each SRAM clock pin, or a row with
# none where its port drives no register.
foreach entry $macro_pins {
  lassign $entry name pin_name
  set captures [capture_clock_pins $pin_name]
  if {[llength $captures] == 0} {
    set captures -
  }
  foreach capture $captures {
    puts $out "capture\t$name\t$pin_name\t$capture"
  }
}
close $out
puts "clock report: wrote $::env(CLOCK_OUT)"
