# LIBRARIES, NETLIST, PARASITICS AND CONSTRAINTS
foreach lib $::env(ECO_PATH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_PATH_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(ECO_PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATH_SDC)

# PATHS THROUGH THE TOUCHED NETS
# The worst setup and hold path through each net whose pins the change
# moved, with its start and end.
set label "$::env(ECO_PATH_MODE) $::env(ECO_PATH_CORNER)"
set names [open $::env(ECO_PATH_NETS)]
while {[gets $names line] >= 0} {
  set net [lindex $line 0]
  if {$net eq "" || [string match spare_c*_tied* $net]} {
    continue
  }
  foreach {kind flag} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $flag -group_path_count 1]
    if {$paths eq ""} {
      puts "path $label $kind $net none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "path %s %s %s %.3f %s %s" $label $kind $net [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $names
