# LAYOUT
# The router's database keeps the 2 ohm via cuts that the platform's RC
# script sets, where the kit's LEF gives 20, and the router's own extraction
# read 2% more wire capacitance than sign-off's even with the cuts set
# again. So the routed DEF is read with the kit's views, as sign-off reads it.
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# The rules hold one RC corner, which is nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
write_spef $::env(CLOCK_SPEF_OUT)

# CORNER COPIES
# Sign-off times each corner on the nominal extraction with the capacitance
# unit of the SPEF header scaled, so each copy differs from the extraction
# only in that line.
foreach {corner scale} $::env(CLOCK_RC_SCALES) {
  set nominal [open $::env(CLOCK_SPEF_OUT)]
  set copy [open [file rootname $::env(CLOCK_SPEF_OUT)]_$corner.spef w]
  fconfigure $nominal -translation binary
  fconfigure $copy -translation binary
  set found 0
  while {!$found && [gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        error "$::env(CLOCK_SPEF_OUT): unexpected header '$line'"
      }
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $copy $line
  }
  if {!$found} {
    error "$::env(CLOCK_SPEF_OUT): no *C_UNIT line"
  }
  fcopy $nominal $copy
  close $nominal
  close $copy
}
