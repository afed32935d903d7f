source [file join [file dirname [info script]] power.tcl]

# POWER BY INSTANCE
# Every instance with its cell type and power in watts, fill and macros
# included, so that the sums can be held to the groups above.
set channel [open $::env(POWER_OUT).cells w]
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst] internal switching leakage total
  puts $channel [format "%s %s %.6e %.6e %.6e %.6e" [get_full_name $inst] [get_property $inst ref_name] \
    $internal $switching $leakage $total]
  incr count
}
puts $channel "end $count"
close $channel
puts "unit_power: $count instances"
