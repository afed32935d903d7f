source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db [file join $::env(PNR_DIR) place.odb]

# SAMPLE VALID MOVED EAST
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name smp_valid -layer Metal3 -location [list [microns [$die xMax]] 700.0] \
  -pin_size {0.72 0.2} -force_to_die_boundary

write_def $::env(FAULT_DEF)
