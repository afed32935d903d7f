source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage groute
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set reports [file join $::env(PNR_DIR) reports]

# ROUTE
# The router cures antenna violations at its end with diodes and bridges.
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1

# LIMITS ON EXTRACTED WIRES
# Some routes come out longer than their global routes promised. Nets within the margin of a slew
# or load limit on the extracted wires get a stronger driver or a repeater, and only these nets
# are routed again.
extract_routed_wires
global_route -start_incremental
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc [file join $reports route_drc_check.rpt]
set check [open [file join $reports route_drc_check.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check

# ANTENNAS
set antenna_report [file join $reports antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]

set report [open [file join $reports droute_summary.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "router markers    $markers"
  puts $channel "antenna nets      $antennas"
}
close $report

save_stage droute
