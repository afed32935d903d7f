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

# CHANGE LIST
# connect INSTANCE PIN NET, disconnect INSTANCE PIN, or place INSTANCE X Y ORIENT, each with its
# reason. A place line is carried out like any other, so that the base-layer check below stops it.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set changes {}
set list_file [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $list_file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    connect {set count 4}
    disconnect {set count 3}
    place {set count 5}
    default {error "ECO: line $line_number of $::env(ECO_CHANGES) is not a change: $line"}
  }
  if {[llength $words] <= $count} {
    error "ECO: line $line_number of $::env(ECO_CHANGES) gives no reason: $line"
  }
  lappend changes [lrange $words 0 [expr {$count - 1}]]
}
close $list_file

global_route -start_incremental

# Spare cells and the revision ties are dont_touch, which also bars a change of their pins, so it is
# lifted for each edit. A net that the list names and the start lacks must be a new eco_* net.
set touched [dict create]
set tapped [dict create]
set created {}
set used {}
foreach change $changes {
  lassign $change action name
  set inst [find_instance $name]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  switch -- $action {
    connect {
      lassign $change - - pin net_name
      set iterm [find_pin $inst $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
          error "ECO: net $net_name is neither in the start nor a new eco_* net"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
      } elseif {[lsearch -exact $created $net_name] < 0 && ![string match eco_* $net_name]} {
        dict set tapped $net_name 1
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
    disconnect {
      lassign $change - - pin
      set iterm [find_pin $inst $pin]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
      }
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    place {
      lassign $change - - x y orient
      set units [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
    }
  }
  $inst setDoNotTouch $guarded
  if {[string match spare_* [$inst getName]] || [string match *u_revision.spare_* [$inst getName]]} {
    lappend used [$inst getName]
  }
}
set used [lsort -unique -dictionary $used]

# FANOUT
# The Liberty fanout limit of 8 holds on every net that the list touched, taps and resets included.
set fanouts {}
dict for {name net} $touched {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  incr sinks [llength [$net getBTerms]]
  if {$sinks > 8} {
    error "ECO: net $name has $sinks loads, over the fanout limit of 8"
  }
  lappend fanouts [format "%-24s %d loads" $name $sinks]
}

dict for {name net} $touched {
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
  puts $channel "changes         [llength $changes] ($::env(ECO_CHANGES))"
  puts $channel "spare cells used [llength $used]"
  puts $channel "nets tapped     [dict size $tapped]"
  puts $channel "nets new        [llength $created]"
  puts $channel "nets touched    [dict size $touched]"
  puts $channel "cells changed   [llength $changed]"
  puts $channel "nets rerouted   [llength $rerouted]"
  puts $channel "router markers  $markers"
  puts $channel "antenna nets    $antennas"
  puts $channel "wiring faults   $opens"
  foreach name $used {
    puts $channel "  used $name"
  }
  foreach name [lsort -dictionary [dict keys $tapped]] {
    puts $channel "  tapped $name"
  }
  foreach line [lsort -dictionary $fanouts] {
    puts $channel "  fanout $line"
  }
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

# NEW LOGIC
# Worst setup and hold through the nets that the change list made, at each corner.
set new_nets [get_nets -quiet eco_*]
if {[llength $new_nets] > 0} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $new_nets -group_path_count 3 -digits 3 \
      -fields {slew cap fanout} > [file join $reports eco_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -through $new_nets -group_path_count 3 -digits 3 \
      -fields {slew cap fanout} > [file join $reports eco_hold_$corner.rpt]
  }
}
