source [file join [file dirname [info script]] setup.tcl]

open_stage place
estimate_parasitics -placement

set reports [file join $::env(PNR_DIR) reports]
file mkdir $reports

# SETUP AT THE SLOW CORNER
# Clocks are ideal until the tree is built.
report_worst_slack -max -digits 3 > [file join $reports setup_summary.rpt]
report_tns -digits 3 >> [file join $reports setup_summary.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 3 > [file join $reports setup_paths.rpt]
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > [file join $reports setup_ends.rpt]

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports design_rules.rpt]

# SUMMARY
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set summary [open [file join $reports place_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel [format "die          %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
  puts $channel [format "core         %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
  puts $channel [format "cells        %d, %.0f um2" $cells $cell_area]
  puts $channel [format "utilization  %.1f %%" [expr {100.0 * [rsz::utilization]}]]
  puts $channel [format "setup wns    %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]
  puts $channel [format "setup tns    %.3f ns" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
}
close $summary
