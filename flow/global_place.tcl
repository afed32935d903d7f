source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage gpl
