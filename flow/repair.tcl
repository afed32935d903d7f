source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage cts
estimate_corner_wires $::env(ESTIMATE_CORNERS)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Sign-off times the shift paths in a mode of their own. Here scan_en is left free, so that one
# repair mends hold on the chains as well as on the functional paths.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)

# TIMING REPAIR
# Hold into the macros binds at the slow corner, where their hold times reach 1 ns. The margin
# leaves room for the wires to come.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# POWER RECOVERY
# Slack beyond both margins goes back into smaller cells.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
set reports [file join $::env(PNR_DIR) reports]
report_corner_slacks [file join $reports repair_summary.rpt]
report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $reports repair_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $reports repair_hold.rpt]

save_stage repair
