source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_flow_sdc
source $::env(RC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports [file join $::env(PNR_DIR) reports]
file mkdir $reports

# BASE LAYERS
# Master, place and orientation of every instance, fill included. None may change in a metal-only
# ECO, since the base layers of the wafers already started stay as they are.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# WIRES
# A net counts as rerouted when the length or the shape count of its wire changes.
proc wire_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $shapes
}

set places_before [cell_places]
set shapes_before [wire_shapes]

# REVISION BITS
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: [$inst getName] has no output"
}

set flips [lsort -unique -integer $::env(REVISION_FLIP)]
if {[llength $flips] == 0} {
  error "ECO: REVISION_FLIP names no bit"
}

global_route -start_incremental

# Each bit has two ties side by side. The one that drives the bit's net is live, so a bit flipped
# once can be flipped back by a later ECO.
set touched {}
set flipped {}
foreach bit $flips {
  if {$bit < 0 || $bit > 7} {
    error "ECO: revision bit $bit does not exist"
  }
  set pair {}
  foreach kind {tie spare} {
    set inst [$block findInst [core_name u_regs.u_revision.${kind}_$bit]]
    if {$inst eq "NULL"} {
      error "ECO: no ${kind}_$bit in the revision byte"
    }
    lappend pair $inst
  }
  set driven [lmap inst $pair {expr {[[output_pin $inst] getNet] ne "NULL"}}]
  switch -- $driven {
    {1 0} {lassign $pair live spare}
    {0 1} {lassign $pair spare live}
    default {error "ECO: bit $bit has [tcl::mathop::+ {*}$driven] driven ties, 1 expected"}
  }
  set from [[$live getMaster] getName]
  set to [[$spare getMaster] getName]
  if {$from eq $to} {
    error "ECO: both ties of bit $bit are $from"
  }

  # Both ties are dont_touch, which also bars a change of their pins, so it is lifted for the move.
  set live_pin [output_pin $live]
  set net [$live_pin getNet]
  $live setDoNotTouch 0
  $spare setDoNotTouch 0
  $live_pin disconnect
  [output_pin $spare] connect $net
  $live setDoNotTouch 1
  $spare setDoNotTouch 1
  lappend touched $net
  lappend flipped [format "bit %d  net %s  %s %s -> %s %s" $bit [$net getName] \
    [$live getName] $from [$spare getName] $to]
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE
# Antennas are cured with metal bridges alone, because a diode or repeater would change the base
# layers.
detailed_route -output_drc [file join $reports metal_eco_drc.rpt] -droute_end_iter 64 -bridge_antennas \
  -verbose 1
detailed_route -check_only -output_drc [file join $reports metal_eco_drc_check.rpt]
set check [open [file join $reports metal_eco_drc_check.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check
set antennas [check_antennas -report_file [file join $reports metal_eco_antenna.rpt]]
set opens [check_wiring]

# CHANGES
set places_after [cell_places]
set changed {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend changed $name
  }
}

set shapes_after [wire_shapes]
set rerouted {}
dict for {name shape} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    lappend rerouted $name
  }
}

set report [open [file join $reports metal_eco.rpt] w]
foreach channel [list stdout $report] {
  puts $channel [join $flipped "\n"]
  puts $channel "cells changed   [llength $changed]"
  puts $channel "nets rerouted   [llength $rerouted]"
  puts $channel "router markers  $markers"
  puts $channel "antenna nets    $antennas"
  puts $channel "wiring faults   $opens"
  foreach name [lsort -dictionary $changed] {
    puts $channel "  changed $name"
  }
  foreach name [lsort -dictionary $rerouted] {
    puts $channel "  rerouted $name"
  }
}
close $report

if {[llength $changed] > 0 || $markers > 0 || $antennas > 0 || $opens > 0} {
  error "ECO: [llength $changed] cells changed, $markers router markers, $antennas antenna nets,\
    $opens wiring faults"
}

# OUTPUTS
save_stage final
write_def [file join $::env(PNR_DIR) final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $::env(PNR_DIR) final.v]

# TIMING ON EXTRACTED WIRES
extract_routed_wires
report_corner_slacks [file join $reports final_summary.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $reports final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_design_rules.rpt]
