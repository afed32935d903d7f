source [file join [file dirname [info script]] setup.tcl]

read_layouts
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $::env(TOP)
read_sdc $::env(PNR_SDC)

# Settings of the layout tool's own for placement and repair, which the database keeps for the later
# stages, come from a hook.
source $::env(FLOORPLAN_HOOK)

set block [ord::get_db_block]
set db [ord::get_db]
set wm_master RM_IHPSG13_2P_256x32_c2_bm_bist
set acc_master RM_IHPSG13_1P_256x64_c2_bm_bist

# AREA FROM THE NETLIST
# Flops are counted at the size of their scan twins, which replace them right after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# Each level's outline is set by number when its RTL is frozen, so that a new
# synthesis does not move it. Its derivation from the netlist (cell area with
# scan twins plus macro area, over a starting utilization of 46% at 1.3:1)
# is in the specification's floorplan sections. The margins are whole sites
# and rows, so that rows and tracks both start on the die's grid.
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
switch $::env(LEVEL) {
  spa {
    set core_width 2024.64
    set core_height 1557.36
  }
  spa4 {
    set core_width 2063.52
    set core_height 1587.60
  }
  default {
    error "no outline for level $::env(LEVEL)"
  }
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.2f %%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# Tracks on the site and row pitches instead of the layers' own, so that every cell pin lies on one.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Metal1 is left to the rails and cell pins, and TopMetal2 to the parent's grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# MACRO BANDS
# From south to north: accumulator row, band, working row, centre, working row, band, accumulator row.
# The two macro heights are fixed and the bands share the rest in the ratio 90 : 823 : 90.
set wm_macros [macros_of $wm_master]
set acc_macros [macros_of $acc_master]
if {[llength $wm_macros] != 4 || [llength $acc_macros] != 4} {
  error "expected 4 working and 4 accumulator macros, found [llength $wm_macros] and [llength $acc_macros]"
}
set wm_master_db [$db findMaster $wm_master]
set acc_master_db [$db findMaster $acc_master]
set wm_width [microns [$wm_master_db getWidth]]
set wm_height [microns [$wm_master_db getHeight]]
set acc_width [microns [$acc_master_db getWidth]]
set acc_height [microns [$acc_master_db getHeight]]

# The accumulator logic does not depend on the lane count, so in spa4 the bands keep the depth that
# they have in spa and the centre band takes the larger butterfly.
set free_height [expr {$core_height - 2 * $acc_height - 2 * $wm_height}]
if {$::env(LEVEL) eq "spa"} {
  set band_height [expr {$free_height * 90.0 / 1003.0}]
} else {
  set band_height 93.85
}
set centre_height [expr {$free_height - 2 * $band_height}]

proc snap_x {x} {
  return [expr {round($x / 0.48) * 0.48}]
}

proc snap_row {y} {
  global core_ly
  return [expr {$core_ly + floor(($y - $core_ly) / 3.78) * 3.78}]
}

set south_wm_y [snap_row [expr {$core_ly + $acc_height + $band_height}]]
set north_wm_y [snap_row [expr {$core_ly + $acc_height + $band_height + $wm_height + $centre_height}]]
set north_acc_y [snap_row [expr {$core_uy - $acc_height}]]
set east_acc_x [expr {$core_ux - ceil($acc_width / $site_width) * $site_width}]

# WORKING ROWS
# A 40 um channel between the two banks of a row is kept free of cells for the wires between centre
# and bands. Over the macros only TopMetal1 runs upright, and without the channel the router took
# these wires round the row ends.
set wm_channel 40.32
set wm_row_x [snap_x [expr {$core_lx + ($core_width - 2 * $wm_width - $wm_channel) / 2}]]
set wm_east_x [snap_x [expr {$wm_row_x + $wm_width + $wm_channel}]]

set placements [list \
  [lindex $acc_macros 0] $core_lx $north_acc_y R0 \
  [lindex $acc_macros 1] $east_acc_x $north_acc_y R0 \
  [lindex $wm_macros 0] $wm_row_x $north_wm_y R0 \
  [lindex $wm_macros 1] $wm_east_x $north_wm_y R0 \
  [lindex $wm_macros 2] $wm_row_x $south_wm_y MX \
  [lindex $wm_macros 3] $wm_east_x $south_wm_y MX \
  [lindex $acc_macros 2] $core_lx $core_ly MX \
  [lindex $acc_macros 3] $east_acc_x $core_ly MX]

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  # FIRM is written as FIXED in DEF.
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 5 um short of every macro and none is left in the channel between two banks. A hard
# blockage keeps cells 15 um off each pin edge so that the pins can fan out. R0 macros have their
# pins at the bottom, MX ones at the top. The kit has no tap or end cap cells.
set edge_keepout 5.0
set pin_keepout 15.0
cut_rows -halo_width_x $edge_keepout -halo_width_y $edge_keepout -row_min_width $wm_channel
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set margin_dbu [dbu $edge_keepout]
  if {$orient eq "R0"} {
    set y1 [expr {[$box yMin] - [dbu $pin_keepout]}]
    set y2 [$box yMin]
  } else {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + [dbu $pin_keepout]}]
  }
  odb::dbBlockage_create $block [expr {$lx - $margin_dbu}] $y1 [expr {$ux + $margin_dbu}] $y2
}
foreach {west east} $wm_macros {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
}

# PINS
# Every pin stands where release 1.0 placed it, so that a new layout keeps the abstract that the SoC
# holds. Sample port west, result stream and register file east, BIST and scan south between the two
# southern accumulator banks, side pins between the accumulator rows. flow/pins.tcl is written from
# the routed DEF of release 1.1 (make pins).
source $::env(PIN_TABLE)

# REPORT
file mkdir [file join $::env(PNR_DIR) reports]
set report [open [file join $::env(PNR_DIR) reports floorplan.rpt] w]
foreach channel [list stdout $report] {
  puts $channel [format "die    %.2f x %.2f um" $die_width $die_height]
  puts $channel [format "core   %.2f x %.2f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
  puts $channel [format "cells  %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
  puts $channel [format "bands  accumulator %.2f um, centre %.2f um" $band_height $centre_height]
  foreach {inst x y orient} $placements {
    puts $channel [format "macro  %-40s %9.2f %9.2f %s" [$inst getName] $x $y $orient]
  }
}
close $report

save_stage floorplan
