source [file join [file dirname [info script]] setup.tcl]

read_db [file join $::env(PNR_DIR) place.odb]

write_def [file join $::env(PNR_DIR) place.def]
write_verilog [file join $::env(PNR_DIR) place.v]
