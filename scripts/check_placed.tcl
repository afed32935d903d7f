source [file join [file dirname [info script]] .. flow setup.tcl]

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DESIGN
read_libraries
if {[file extension $::env(CHECK_INPUT)] eq ".def"} {
  read_layouts
  read_def $::env(CHECK_INPUT)
} else {
  read_db $::env(CHECK_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# CONSTRAINTS
# Every object query of the SDC must find something. A query that finds nothing only warns.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(PNR_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::sdc_$query ::$query
}
verdict constraints [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries find nothing [lrange $unmatched 0 4]"

set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
verdict timing_setup $setup_clean "unconstrained endpoints, unclocked registers, clock conflicts and loops"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_count [dict create]
foreach inst $macros {
  dict incr macro_count [[$inst getMaster] getName]
}
verdict macro_count [expr {[dict get $macro_count RM_IHPSG13_2P_256x32_c2_bm_bist] == 4 &&
  [dict get $macro_count RM_IHPSG13_1P_256x64_c2_bm_bist] == 4 && [llength $macros] == 8}] $macro_count

set core_centre_y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
  set on_grid [expr {$x1 % $site_width == 0 && ($y1 - [lindex $core 1]) % $row_height == 0}]
  verdict macro_legal [expr {$fixed && $on_grid && [contains $core $box]}] \
    "$name at [microns $x1] [microns $y1], fixed $fixed, on the site grid $on_grid"
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      verdict macro_overlap 0 "$name overlaps [$other getName]"
    }
  }

  # Northern macros face their pins down (R0), southern ones up (MX).
  set north [expr {($y1 + $y2) / 2 > $core_centre_y}]
  set expected [expr {$north ? "R0" : "MX"}]
  verdict macro_orientation [expr {[$inst getOrient] eq $expected}] "$name is [$inst getOrient], wants $expected"
}

# KEEP-OUTS
# A hard blockage at least 10 um deep covers each pin edge, and no cell lies in it or within 4 um
# of a macro.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_of [$blockage getBBox]]
  }
}
set cell_boxes {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    lappend cell_boxes [box_of [$inst getBBox]] [$inst getName]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getOrient] eq "R0"} {
    set pin_edge [list $x1 [expr {$y1 - [dbu 10]}] $x2 $y1]
  } else {
    set pin_edge [list $x1 $y2 $x2 [expr {$y2 + [dbu 10]}]]
  }
  set covered 0
  foreach blockage $blockages {
    if {[contains $blockage $pin_edge]} {
      set covered 1
    }
  }
  set halo [list [expr {$x1 - [dbu 4]}] [expr {$y1 - [dbu 4]}] [expr {$x2 + [dbu 4]}] [expr {$y2 + [dbu 4]}]]
  set intruders {}
  foreach {box cell} $cell_boxes {
    if {[overlaps $box $pin_edge] || [overlaps $box $halo]} {
      lappend intruders $cell
    }
  }
  verdict keepout [expr {$covered && [llength $intruders] == 0}] \
    "[$inst getName] pin edge blocked $covered, cells inside [llength $intruders] [lrange $intruders 0 2]"
}

# SUPPLY
# Each macro supply pin must be on its net and reached by a Metal4 to Metal5 via of the macro grid.
set supply_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [box_of $wire]
        }
      }
    }
  }
  dict set supply_vias $net_name $vias
}
set supply_nets {VDD! VDD VDDARRAY! VDD VSS! VSS}
foreach inst $macros {
  foreach {pin net_name} $supply_nets {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set on_net [expr {$net ne "NULL" && [$net getName] eq $net_name}]
    set shapes 0
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr shapes
      set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      foreach via [dict get $supply_vias $net_name] {
        if {[overlaps $via $pin_box]} {
          incr reached
          break
        }
      }
    }
    verdict macro_supply [expr {$on_net && $reached == $shapes && $shapes > 0}] \
      "[$inst getName] $pin on $net_name $on_net, $reached of $shapes columns reached"
  }
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"
foreach net_name {VDD VSS} {
  verdict power_grid [expr {![catch {check_power_grid -net $net_name} message]}] "$net_name $message"
}

# OUTLINE AND UTILIZATION
set core_width [microns [expr {[lindex $core 2] - [lindex $core 0]}]]
set core_height [microns [expr {[lindex $core 3] - [lindex $core 1]}]]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# Each level's frozen outline (the specification's floorplan sections), compared in database units.
switch $::env(LEVEL) {
  spa {
    set frozen {2044.80 1580.04 2024.64 1557.36}
  }
  spa4 {
    set frozen {2083.68 1610.28 2063.52 1587.60}
  }
  default {
    error "no outline for level $::env(LEVEL)"
  }
}
lassign $frozen frozen_die_width frozen_die_height frozen_core_width frozen_core_height
set frozen_die [list 0 0 [dbu $frozen_die_width] [dbu $frozen_die_height]]
set frozen_core [list [dbu 10.08] [dbu 11.34] [dbu [expr {10.08 + $frozen_core_width}]] [dbu [expr {11.34 + $frozen_core_height}]]]
verdict outline [expr {$die eq $frozen_die && $core eq $frozen_core}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f), %.3f : 1 (frozen: die %.2f x %.2f, core %.2f x %.2f at (10.08 11.34))" \
    [microns [lindex $die 2]] [microns [lindex $die 3]] $core_width $core_height \
    [microns [lindex $core 0]] [microns [lindex $core 1]] $aspect {*}$frozen]
verdict utilization [expr {$utilization >= 45.5 && $utilization <= 65.0}] \
  [format "%.1f %% of the core (46 %% from synthesis, at most 65 %% after repair)" $utilization]

# PINS
# West and east on Metal3 and Metal5, south on Metal2 and Metal4 between the two southern
# accumulator banks, supply pins on TopMetal1.
set south_gap_low [lindex $core 0]
set south_gap_high [lindex $core 2]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  if {$y1 == [lindex $core 1]} {
    if {$x2 <= ([lindex $core 0] + [lindex $core 2]) / 2} {
      set south_gap_low [expr {max($south_gap_low, $x2)}]
    } else {
      set south_gap_high [expr {min($south_gap_high, $x1)}]
    }
  }
}
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set side supply
  } elseif {[regexp {^(smp_|clk$|rst_n$)} $name]} {
    set side west
  } elseif {[regexp {^(res_|axi_|aclk$|aresetn$)} $name]} {
    set side east
  } elseif {[regexp {^(bist_|scan_|test_mode$)} $name]} {
    set side south
  } else {
    lappend misplaced "$name has no side"
    continue
  }
  incr port_count
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name has no pin"
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend misplaced "$name is not placed"
    }
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box_of $shape] x1 y1 x2 y2
      switch $side {
        supply {set ok [expr {$layer eq "TopMetal1"}]}
        west {set ok [expr {$x1 == [lindex $die 0] && $layer in {Metal3 Metal5}}]}
        east {set ok [expr {$x2 == [lindex $die 2] && $layer in {Metal3 Metal5}}]}
        south {set ok [expr {$y1 == [lindex $die 1] && $layer in {Metal2 Metal4} &&
          $x1 >= $south_gap_low && $x2 <= $south_gap_high}]}
      }
      if {!$ok} {
        lappend misplaced "$name on $layer at [microns $x1] [microns $y1], wants $side"
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$port_count ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# SCAN
# Every flop is a scan flop whose SCE comes from scan_en through buffers or pairs of inverters. Until
# the chains are stitched each SCD is driven by its own Q the same way.
proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set repeater {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} {
        set repeater [$iterm getInst]
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
      }
    }
    if {$repeater eq ""} {
      break
    }
    set net [[$repeater findITerm A] getNet]
  }
  return [list $net $inverted]
}
set scan_enable [list [[$block findBTerm scan_en] getNet] 0]
set plain {}
set wrong_enable {}
set stitched 0
set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master_name]} {
    continue
  }
  incr flops
  if {![regexp {^sg13g2_sdf} $master_name]} {
    lappend plain [$inst getName]
    continue
  }
  if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    lappend wrong_enable [$inst getName]
  }
  if {[source_net [[$inst findITerm SCD] getNet]] ne [list [[$inst findITerm Q] getNet] 0]} {
    incr stitched
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $flops > 0}] "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"
verdict scan_enable [expr {[llength $wrong_enable] == 0}] "[llength $wrong_enable] flops off scan_en [lrange $wrong_enable 0 2]"
verdict scan_chains [expr {$stitched == 0}] "$stitched flops stitched, chains come after global placement"

# REVISION TIES
# Where the spares are, each bit of the revision byte has two ties of opposite value in the next sites of
# one row. Exactly one of them drives the bit's net and the other has no load, and the byte that the
# live ties give is the revision of the sources.
if {$::env(SPARES) ne ""} {
  set pairs 0
  set ties 0
  set revision 0
  set faults {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set first [$block findInst [core_name u_regs.u_revision.tie_$bit]]
    set second [$block findInst [core_name u_regs.u_revision.spare_$bit]]
    incr ties [expr {($first ne "NULL") + ($second ne "NULL")}]
    if {$first eq "NULL" || $second eq "NULL"} {
      lappend faults "bit $bit lacks a tie"
      continue
    }
    set masters [lsort [list [[$first getMaster] getName] [[$second getMaster] getName]]]
    set live {}
    foreach inst [list $first $second] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend live $inst
        }
      }
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
      lappend faults "bit $bit ties $masters"
    } elseif {[llength $live] != 1} {
      lappend faults "bit $bit has [llength $live] ties with loads"
    } elseif {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
      lappend faults "bit $bit ties not side by side"
    } else {
      incr pairs
      if {[[[lindex $live 0] getMaster] getName] eq "sg13g2_tiehi"} {
        set revision [expr {$revision | (1 << $bit)}]
      }
    }
  }
  set revision [format "0x%02x" $revision]
  set expected [format "0x%02x" [expr {"0x$::env(CHECK_REVISION)"}]]
  if {$pairs == 8 && $revision ne $expected} {
    lappend faults "live ties give $revision, the sources $expected"
  }
  verdict revision_ties [expr {$ties == 16 && $pairs == 8 && $revision eq $expected}] \
    "$ties revision ties, $pairs of 8 bits with one live tie and its pair side by side, revision $revision [lrange $faults 0 2]"
}

# ROUTING LAYERS
# Signals stay at or below TopMetal1 and nothing is drawn on TopMetal2, which carries the parent's grid.
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set above {}
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_level} {
  lappend above "routing layer limit at level $max_level"
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    lappend above "tracks on [[$grid getTechLayer] getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {[llength $above] == 0}] "top layer TopMetal1, [llength $above] above it [lrange $above 0 4]"

# PLACEMENT
verdict placement [expr {![catch {check_placement} message]}] "every cell on a legal site $message"

puts [expr {$failures == 0 ? "placed checks passed" : "placed checks: $failures failed"}]
exit [expr {$failures == 0 ? 0 : 1}]
