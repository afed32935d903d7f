source [file join [file dirname [info script]] budget_design.tcl]

# ENDPOINTS
# Every constrained endpoint with its worst path, after the timer's own totals.
set report [file join $out endpoints.rpt]
set channel [open $report w]
puts $channel "# worst_slack [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]"
puts $channel "# tns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
puts $channel "# violating_endpoints [sta::endpoint_violation_count max]"
close $channel
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary -digits 6 >> $report
