source [file join [file dirname [info script]] setup.tcl]

set view $::env(HANDOFF_VIEW)
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# LIBRARIES
# A timing view reads its own corner's libraries alone. With several corners loaded, every view
# would get the slow corner's clock-to-output and hide hold misses at the parent.
if {$view in {slow typical fast}} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db [file join $::env(PNR_DIR) final.odb]
source $::env(RC_FILE)
set_extraction_rules_file $::env(RCX_RULES)

if {$view eq "lef"} {
  # LEF ABSTRACT
  write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]

} elseif {$view in {func shift}} {
  # CONSTRAINTS BY MODE
  # Port budgets are resolved against this layout's clock arrivals at the slow corner, so the
  # written file needs no helper script.
  extract_parasitics -for_timing
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -digits 4 [file join $out ${top}_$view.sdc]

} else {
  # PARASITICS
  # The rules hold one model, so every corner's SPEF comes from the same extraction.
  set spef [file join $out ${top}_$view.spef]
  extract_parasitics
  write_spef $spef
  read_spef $spef

  # TIMING VIEW
  # The SPEF is read again after the constraints, because a load set after the parasitics is
  # timed wrongly until then.
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_checks -path_delay min_max -format end -digits 3
  write_timing_model -library_name ${top}_$view -cell_name $top [file join $out ${top}_$view.lib]
}
