source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(PLACE_FROM)
set_dont_use $::env(DONT_USE_CELLS)

# LEGALIZATION
detailed_placement
improve_placement

# ELECTRICAL REPAIR
# Repair follows the last moves, so that no slew or load limit opens up again behind it.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

save_stage place
