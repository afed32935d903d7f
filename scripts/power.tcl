source [file join [file dirname [info script]] open_layout.tcl]

open_layout

# ACTIVITY
# The window is given in the dump's own time steps.
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM) -end_time $::env(POWER_TO) \
  $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_OUT).annotation

# POWER BY GROUP
report_power -digits 4
report_power -format json -digits 4 > $::env(POWER_OUT).json
