source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db [file join $::env(PNR_DIR) place.odb]

# SPARE TIE OF BIT 0 REMOVED
odb::dbInst_destroy [[ord::get_db_block] findInst [core_name u_regs.u_revision.spare_0]]

write_def $::env(FAULT_DEF)
