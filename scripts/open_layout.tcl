# A routed layout is extracted. A placed one gets wires estimated from the
# placement, which CHECK_ROUTED=1 refuses.
proc open_layout {} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
  source $::env(RC_FILE)
  set_propagated_clock [all_clocks]

  # PARASITICS
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef [file join $::env(CHECK_WORK) [file rootname [file tail $::env(CHECK_DEF)]].spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted from the routed wires"
  } elseif {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    error "$::env(CHECK_DEF) has no routed signal net"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, the layout is not routed"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
