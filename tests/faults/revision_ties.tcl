source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db [file join $::env(PNR_DIR) place.odb]

# SPARE TIE OF BIT 0 REMOVED
set spare [[ord::get_db_block] findInst [core_name u_regs.u_revision.spare_0]]
$spare setDoNotTouch 0
odb::dbInst_destroy $spare

write_def $::env(FAULT_DEF)
