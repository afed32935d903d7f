source [file join [file dirname [info script]] .. flow setup.tcl]

# A placed database is timed with the placement stage's wires and ideal clocks. A routed one takes
# the given SPEF and its built tree, so that the port budgets count from the tree's mean arrival.
read_libraries
read_db $::env(BUDGET_ODB)
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
} else {
  read_flow_sdc
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

set out $::env(BUDGET_OUT)
file mkdir $out
