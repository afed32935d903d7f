source [file join [file dirname [info script]] open_layout.tcl]

open_layout

# SIGN-OFF PARASITICS
# A given extraction replaces the nets that it holds. The sign-off's leaves
# out nets with no load, which keep their own extraction.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: read from $::env(POWER_SPEF)"
}
report_parasitic_annotation -report_unannotated

# UNLOADED DRIVERS
# A driver whose net has no load has no wire, so it has no parasitics either, nor has an output
# left open, such as those of the spare cells. A clock net counts too: a tree buffer can lose its
# only load when a macro's leaf moves up the tree.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      puts "unloaded driver: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set iterm [lindex $iterms 0]
    puts "unloaded driver: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# ACTIVITY
# The window is given in the dump's own time steps.
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM) -end_time $::env(POWER_TO) \
  $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_OUT).annotation

# POWER BY GROUP
report_power -digits 5
report_power -format json -digits 5 > $::env(POWER_OUT).json
