set_thread_count 4

proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_layouts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Each stage starts from the database of the one before it.
proc open_stage {name} {
  read_libraries
  read_db [file join $::env(PNR_DIR) $name.odb]
  read_flow_sdc
  source $::env(RC_FILE)
}

# FLOW_MAX_SLEW, where set, bounds every net's slew in the repairs beyond the libraries' limits.
proc read_flow_sdc {} {
  read_sdc $::env(PNR_SDC)
  if {[info exists ::env(FLOW_MAX_SLEW)] && $::env(FLOW_MAX_SLEW) ne ""} {
    set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
  }
}

proc save_stage {name} {
  file mkdir $::env(PNR_DIR)
  write_db [file join $::env(PNR_DIR) $name.odb]
}

# Instance names of spa's top level, below the core instance in a derivative level.
proc core_name {name} {
  if {$::env(CORE) eq ""} {
    return $name
  }
  return $::env(CORE).$name
}

proc top_level_name {inst} {
  set name [$inst getName]
  if {$::env(CORE) ne "" && [string first $::env(CORE). $name] == 0} {
    set name [string range $name [string length $::env(CORE).] end]
  }
  return $name
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances sort by their bank index, so bank 0 comes first.
proc macros_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
