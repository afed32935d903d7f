source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set reports [file join $::env(PNR_DIR) reports]
file mkdir $reports

# START
# The 1.0 layout is timed on the sign-off's own parasitics, so that the figures before the ECO
# are those that sign-off gave.
read_libraries
read_db $::env(ECO_START)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The SDC picks the reference register of its port budgets from the clock arrivals, so it is read
# once the parasitics are in.
read_sdc $::env(PNR_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file $::env(RCX_RULES)

# As in the 1.0 repairs, scan_en is left free so that shift paths are judged too.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(LIMIT_MARGIN)

# SNAPSHOTS
proc is_filler {master} {
  return [string match sg13g2_fill_* $master]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_filler $master]} {
      dict set places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc filler_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_filler $master]} {
      dict set places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc signal_nets {} {
  return [lmap net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# A wire is compared by a checksum of all its entries (opcodes, layers, points and vias).
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return [list [$wire getLength] [$wire count] [zlib crc32 [join $entries]]]
}

proc net_records {} {
  set records [dict create]
  foreach net [signal_nets] {
    dict set records [$net getName] [list [net_pins $net] [wire_shape $net]]
  }
  return $records
}

# Nets that are new or whose pins differ from the 1.0 layout
proc changed_nets {start} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return $changed
}

# SCAN CHAINS
# Flops on each chain, traced back from scan_out through buffers and delay cells to scan_in.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_lengths {} {
  set lengths {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    set inverted 0
    set complete 0
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
        set complete 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        incr flops
        set net [[$inst findITerm SCD] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    lappend lengths [expr {$complete && !$inverted ? $flops : "broken"}]
  }
  return $lengths
}

# FIGURES
# Worst and total slack, and the pins over their slew, load and fanout limits, by corner. Macro outputs
# are counted apart, because the accumulator macro's Liberty gives its outputs a load limit of
# 6.4e-14 pF, which every load breaks.
proc limit_counts {phase corner} {
  set file_name [file join $::reports eco1_${phase}_limits_$corner.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner -no_line_splits \
    -digits 3 > $file_name
  set channel [open $file_name]
  set counts [dict create]
  foreach kind {slew capacitance fanout} {
    dict set counts $kind 0
    dict set counts "macro $kind" 0
  }
  set kind ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      if {$kind eq ""} {
        error "ECO: violation before any limit heading in $file_name"
      }
      set inst [$::block findInst [file dirname $pin]]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        dict incr counts "macro $kind"
      } else {
        dict incr counts $kind
      }
    }
  }
  close $channel
  return $counts
}

proc figures {phase} {
  set file_name [file join $::reports eco1_${phase}_slacks.rpt]
  report_corner_slacks $file_name
  set channel [open $file_name]
  set figures [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(slow|fast)\s+(setup|hold)\s+wns\s+(-?[0-9.]+) ns\s+tns\s+(-?[0-9.]+) ns$} $line \
          -> corner side wns tns]} {
      error "ECO: line '$line' of $file_name is not understood"
    }
    dict set figures "$corner $side" [list $wns $tns]
  }
  close $channel
  foreach corner {slow fast} {
    dict set figures "$corner limits" [limit_counts $phase $corner]
  }
  return $figures
}

# The SPEF of sign-off less the nets that the ECO changed, whose parasitics the flow estimates or
# extracts itself.
proc read_signoff_parasitics {start changed} {
  dict for {name record} $start {
    if {[$::block findNet $name] eq "NULL"} {
      lappend changed $name
    }
  }
  set skip_file [file join $::env(PNR_DIR) spef_skip.txt]
  set channel [open $skip_file w]
  puts $channel [join $changed "\n"]
  close $channel
  foreach corner {slow fast} variable {ECO_SPEF_SLOW ECO_SPEF_FAST} {
    set kept [file join $::env(PNR_DIR) signoff_$corner.spef]
    puts [exec python3 $::env(ECO_SCRIPTS)/eco_spef.py $::env($variable) $kept $skip_file]
    read_spef -corner $corner $kept
  }
}

set start_cells [cell_places]
set start_fillers [filler_places]
set start_nets [net_records]
set start_chains [chain_lengths]
set before [figures before]

# PATCH
# Leaves are nets that the 1.0 layout already has, found by the register, macro or port that drives
# them, or for a reset net by a register that it already resets. Every other net and every cell of
# the patch is new. The patch also names the cells that it expects to be removed.
set channel [open $::env(ECO_PATCH)]
set patch [split [string trim [read $channel]] "\n"]
close $channel

set nets [dict create]
set cells {}
set endpoints {}
set dead_cells {}
set expected_swept {}
foreach line $patch {
  set words [split $line]
  switch [lindex $words 0] {
    leaf {
      lassign $words - name kind owner pin expected
      if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set inst [$block findInst $owner]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net eq "NULL"} {
        error "ECO: leaf $name ($kind $owner $pin) has no net in the layout"
      }
      if {$kind eq "load" && [$net getName] ne $expected} {
        error "ECO: leaf $name is net [$net getName] at $owner/$pin, where the patch expects $expected"
      }
      dict set nets $name $net
    }
    cell {
      lappend cells [lrange $words 1 end]
    }
    endpoint {
      lappend endpoints [lrange $words 1 end]
    }
    remove {
      lappend dead_cells [lindex $words 1]
    }
    sweep {
      lappend expected_swept [lindex $words 1]
    }
    default {
      error "ECO: patch line '$line' is not understood"
    }
  }
}

remove_fillers
global_route -start_incremental

# NEW CELLS
set db [ord::get_db]
set new_cells {}
foreach cell $cells {
  set connections [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "ECO: cell $name of $master_name cannot be made"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin net_name} $connections {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# ENDPOINTS
# Each changed register takes its new D, or its reset pin moves to the net of its new reset. Its
# clock stays on the 1.0 tree, gated or not, since the new cone holds the enable.
set sweep {}
set reset_moves {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [dict get $nets $net_name]
  $iterm disconnect
  $iterm connect $new_net
  lappend sweep [$old_net getName]
  if {$kind eq "clear"} {
    lappend reset_moves "$name/$pin [$old_net getName] [$new_net getName]"
  }
}

# DEAD CELLS
set removed_dead {}
foreach name $dead_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: dead cell $name is not in the layout"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend sweep [$net getName]
    }
  }
  foreach net $outputs {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      error "ECO: $name drives [$net getName], which has loads"
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  lappend removed_dead $name
}

# SWEEP
# A net left without loads loses its driver, if that is a plain gate, and then itself. The
# driver's inputs are looked at in turn. Registers, clock gates and macros stay.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set swept {}
while {[llength $sweep] > 0} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(s?df|s?edf|dl[hl]|lgcp|slgcp|sighold)|RM_)} $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend sweep [$input getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# The sign-off's goals are set from the patch's count of removed cells, so the sweep must agree.
if {[lsort $swept] ne [lsort $expected_swept]} {
  error "ECO: swept [lsort $swept], where the patch expects [lsort $expected_swept]"
}

# PLACEMENT
# A new cell starts at the mean place of what it connects to: the driver of a leaf net, or the
# other cells and registers of a new net. A few rounds let cells inside the cone settle between
# their neighbours. The legalizer then moves only new cells, since every other cell is locked.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set leaf_nets [dict create]
dict for {name net} $nets {
  if {![string match eco1_* [$net getName]]} {
    dict set leaf_nets [$net getName] 1
  }
}

set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $leaf_nets [$net getName]]} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend points [list inst [$driver getInst]]
      } else {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [list inst [$other getInst]]
        }
      }
    }
  }
  dict set anchors [$inst getName] $points
}

set place [dict create]
set endpoint_centers {}
foreach endpoint $endpoints {
  if {[lindex $endpoint 0] eq "data"} {
    lappend endpoint_centers [center_of [$block findInst [lindex $endpoint 1]]]
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $endpoint_centers {lindex $point 0}]] / [llength $endpoint_centers]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $endpoint_centers {lindex $point 1}]] / [llength $endpoint_centers]}]
foreach inst $new_cells {
  dict set place [$inst getName] [list $start_x $start_y]
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach point [dict get $anchors [$inst getName]] {
      if {[lindex $point 0] eq "fixed"} {
        lassign $point - x y
      } elseif {[dict exists $is_new [[lindex $point 1] getName]]} {
        lassign [dict get $place [[lindex $point 1] getName]] x y
      } else {
        lassign [center_of [lindex $point 1]] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} {
      dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    }
  }
  set place $next
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new $is_new
global_route -end_incremental

# PATCHED TIMING
# Changed nets are timed on their global routes, all others on the sign-off's parasitics.
estimate_parasitics -global_routing
read_signoff_parasitics $start_nets [changed_nets $start_nets]
set patched [figures patched]

# REPAIR
# Only the new cells and the nets that the ECO changed may be sized or buffered, so that the
# rest of the layout stays as sign-off judged it.
set eco_nets [changed_nets $start_nets]
global_route -start_incremental
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $eco_nets]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $is_new]]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# Repair cells and their nets take the prefix of the patch too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco1_* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $start_nets [$net getName]]} {
        $net rename eco1_[$net getName]
      }
    }
    $inst rename eco1_$name
  }
}

set movable [dict create]
set after_repair [cell_places]
dict for {name record} $after_repair {
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [lindex $record 0]} {
    dict set movable $name 1
  }
}
legalize_new $movable
global_route -end_incremental

# ROUTING
# The wires of every net whose pins changed, and of every net on a new, resized or moved cell,
# are destroyed, and the router routes them again around the 1.0 wires.
set end_cells [cell_places]
set reroute [dict create]
foreach name [changed_nets $start_nets] {
  dict set reroute $name 1
}
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $record} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc [file join $reports eco1_route_drc.rpt] -droute_end_iter 64 -verbose 1

detailed_route -check_only -output_drc [file join $reports eco1_route_drc_check.rpt]
set check [open [file join $reports eco1_route_drc_check.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check
set antennas [check_antennas -report_file [file join $reports eco1_antenna.rpt]]

# FILL
# The 1.0 fill comes back wherever no new or moved cell covers it, and the rest of each gap is
# filled anew.
set rows [dict create]
dict for {name record} [cell_places] {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $record} {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {name record} $start_fillers {
  lassign $record master_name x y orient
  set master [$db findMaster $master_name]
  if {[dict exists $rows $y]} {
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# OUTPUTS
# The router's markers and antennas must be 0, or no final layout is written.
if {$markers > 0 || $antennas > 0} {
  error "ECO: $markers router markers and $antennas antenna nets after routing"
}
save_stage final
write_def [file join $::env(PNR_DIR) final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $::env(PNR_DIR) final.v]

# TIMING AFTER THE ECO
# Nets whose pins or wires changed are extracted by the flow, all others keep the sign-off's
# parasitics. The router also moves wires of nets that the ECO did not touch.
set end_nets [net_records]
set rewired {}
dict for {name record} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $record} {
    lappend rewired $name
  }
}
extract_parasitics -for_timing
read_signoff_parasitics $start_nets $rewired
set after [figures after]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $reports eco1_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports eco1_hold.rpt]

# The worst path into each changed endpoint, by corner and side
proc start_section {file_name corner} {
  set channel [open $file_name a]
  puts $channel "corner $corner"
  close $channel
}

set endpoint_pins [get_pins [lmap endpoint $endpoints {string cat [lindex $endpoint 1] / [lindex $endpoint 2]}]]
set file_name [file join $reports eco1_endpoints.rpt]
file delete $file_name
foreach corner {slow fast} {
  start_section $file_name $corner
  foreach side {max min} {
    report_checks -to $endpoint_pins -path_delay $side -scenes $corner -group_path_count 100 \
      -endpoint_path_count 1 -format end -digits 3 >> $file_name
  }
}

# CHANGES
# Counted again here, since the router may add antenna diodes.
set end_cells [cell_places]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } else {
    set old [dict get $start_cells $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $record 1 end]} {
      lappend moved $name
    }
  }
}
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed $name
  }
}
set end_fillers [filler_places]
set fillers_changed 0
dict for {name record} $end_fillers {
  if {![dict exists $start_fillers $name] || [dict get $start_fillers $name] ne $record} {
    incr fillers_changed
  }
}
dict for {name record} $start_fillers {
  if {![dict exists $end_fillers $name]} {
    incr fillers_changed
  }
}
set new_nets 0
set rerouted {}
dict for {name record} $end_nets {
  if {![dict exists $start_nets $name]} {
    incr new_nets
  } elseif {[lindex [dict get $start_nets $name] 1] ne [lindex $record 1]} {
    lappend rerouted $name
  }
}

# A removed net counts only if it had wires.
set removed_nets 0
dict for {name record} $start_nets {
  if {![dict exists $end_nets $name] && [lindex $record 1] ne "none"} {
    incr removed_nets
  }
}
set end_chains [chain_lengths]

set channel [open [file join $reports eco1_changes.rpt] w]
foreach {title names} [list added $added removed $removed resized $resized moved $moved] {
  puts $channel "cells $title [llength $names]"
  foreach name [lsort -dictionary $names] {
    set record [expr {[dict exists $end_cells $name] ? [dict get $end_cells $name] : [dict get $start_cells $name]}]
    puts $channel "  $name [lindex $record 0]"
  }
}
puts $channel "reset pins moved [llength $reset_moves]"
foreach move $reset_moves {
  puts $channel "  $move"
}
puts $channel "old nets with new wires [llength $rerouted]"
foreach name [lsort -dictionary $rerouted] {
  puts $channel "  $name"
}
close $channel

# SUMMARY
proc figure_rows {figures} {
  set rows {}
  foreach corner {slow fast} {
    foreach side {setup hold} {
      lassign [dict get $figures "$corner $side"] wns tns
      lappend rows [format "%.3f / %.3f" $wns $tns]
    }
    set limits [dict get $figures "$corner limits"]
    foreach kind {slew capacitance fanout} {
      lappend rows [format "%d (%d)" [dict get $limits $kind] [dict get $limits "macro $kind"]]
    }
  }
  return $rows
}
set labels {}
foreach corner {slow fast} {
  lappend labels "$corner setup WNS / TNS, ns" "$corner hold WNS / TNS, ns" "$corner slew over limit (macro)" \
    "$corner load over limit (macro)" "$corner fanout over limit (macro)"
}
set lines [list [format "%-32s %-20s %-20s %-20s" "" "1.0 layout" "patched" "after ECO"]]
foreach label $labels first [figure_rows $before] second [figure_rows $patched] third [figure_rows $after] {
  lappend lines [format "%-32s %-20s %-20s %-20s" $label $first $second $third]
}
lappend lines "" \
  "patch cells [llength $cells], endpoints [llength $endpoints], reset pins moved [llength $reset_moves]" \
  "cells added [llength $added], removed [llength $removed] ([llength $swept] swept, [llength $removed_dead] dead), resized [llength $resized], moved [llength $moved]" \
  "fillers changed $fillers_changed" \
  "nets rerouted [expr {$new_nets + [llength $rerouted] + $removed_nets}]: new $new_nets, old with new wires [llength $rerouted], removed $removed_nets" \
  "wires destroyed ahead of routing [dict size $reroute]" \
  "router markers $markers, antenna nets $antennas" \
  "scan chains before: $start_chains" \
  "scan chains after:  $end_chains"
set summary [open [file join $reports eco1_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel [join $lines "\n"]
}
close $summary

if {$start_chains ne $end_chains} {
  error "ECO: scan chains changed from $start_chains to $end_chains"
}
