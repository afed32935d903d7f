source [file join [file dirname [info script]] open_layout.tcl]

set target_pct 46.0
set tolerance_pct 0.5
set target_aspect 1.3

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# CORE AND MACROS
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_|u_revision\.spare_} [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}

# STARTING AREA
# The outline is sized on the synthesized netlist, with each flop counted as its scan twin.
set netlist [open $::env(CHECK_SYNTH)]
set synth_area 0.0
set synth_cells 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+)\s} $line -> name]} {
    continue
  }
  regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL utilization: cannot run: no LEF for $name of $::env(CHECK_SYNTH)"
    exit 1
  }
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr synth_cells
}
close $netlist
if {$synth_cells == 0} {
  puts "FAIL utilization: cannot run: no cell in $::env(CHECK_SYNTH)"
  exit 1
}

# FIGURES
set start_pct [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set spares_pct [expr {100.0 * ($synth_area + $spare_area + $macro_area) / $core_area}]
set final_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
puts [format "utilization: core %.2f x %.2f um, %.3f : 1" $core_width $core_height $aspect]
puts [format "utilization: %d synthesized cells %.0f um2, macros %.0f um2, layout cells %.0f um2" \
  $synth_cells $synth_area $macro_area $cell_area]

set misses {}
if {abs($start_pct - $target_pct) > $tolerance_pct} {
  lappend misses [format "starting utilization %.2f %%, wants %.0f %%" $start_pct $target_pct]
}
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  lappend misses [format "core aspect %.3f : 1, wants %.1f : 1" $aspect $target_aspect]
}
set summary [format "starting %.2f %% (%.0f %% wanted), %.2f %% in the layout, core %.3f : 1" \
  $start_pct $target_pct $final_pct $aspect]
if {$spare_area > 0} {
  puts [format "utilization: spare cells %.0f um2, starting %.2f %% with them" $spare_area $spares_pct]
  set summary [format "%s, starting %.2f %% with the spare cells" $summary $spares_pct]
}
if {[llength $misses] > 0} {
  puts "FAIL utilization: $summary; [join $misses {; }]"
  exit 1
}
puts "PASS utilization: $summary"
