source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage repair
estimate_corner_wires $::env(ESTIMATE_CORNERS)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set reports [file join $::env(PNR_DIR) reports]

# CAPACITY
# Metal2 carries the cell pins and most short wires, so less of it is offered to global routing.
# This keeps the detailed router from crowding it, which is where most of its time goes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# ROUTE
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_slacks [file join $reports groute_before_repair.rpt]

# REPAIR
# Setup reads worse on global routes than on the placement. The repair is incremental, so that
# only the nets it touches are routed again.
global_route -start_incremental
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt]
check_placement

# ANTENNAS
# The router cures antennas against its own ratio, which leaves out the metal that a macro pin holds
# inside the macro (the LEF's partial metal area). The sign-off counts it, and read a BIST address
# net of spa4 at 211.47 against the limit of 200 where the router read 195.84. With ANTENNA_MARGIN
# set, every net that comes within that many percent of a limit on the global routes gets a diode
# before detailed routing.
if {$::env(ANTENNA_MARGIN) ne ""} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
}

# REPORT
estimate_parasitics -global_routing
report_corner_slacks [file join $reports groute_summary.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $reports groute_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports groute_hold.rpt]

save_stage groute
