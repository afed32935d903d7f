source [file join [file dirname [info script]] open_layout.tcl]

open_layout

# SIGN-OFF PARASITICS
# A given extraction replaces the nets that it holds. The sign-off's leaves
# out nets with no load, which keep their own extraction.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: read from $::env(POWER_SPEF)"
}
report_parasitic_annotation

# ACTIVITY
# The window is given in the dump's own time steps.
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM) -end_time $::env(POWER_TO) \
  $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_OUT).annotation

# POWER BY GROUP
report_power -digits 5
report_power -format json -digits 5 > $::env(POWER_OUT).json
