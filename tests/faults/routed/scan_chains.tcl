source [file join [file dirname [info script]] .. .. .. flow setup.tcl]

read_db $::env(CHECK_INPUT)

# ONE FLOP OFF ITS CHAIN
# Its scan input is taken from its own output, as before stitching.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    puts "[$inst getName] taken off its chain"
    break
  }
}

write_def $::env(FAULT_DEF)
