source [file join [file dirname [info script]] setup.tcl]

open_stage gpl

set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER CONTENT
# Each cluster holds the gates that a fix to control logic takes, inputs tied low, and one scan
# flip-flop with reset. The buffer of drive 4 can also repair a load that a fix adds.
set logic_kinds {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf4 sg13g2_buf_4 1
}
set flop_master [$db findMaster sg13g2_sdfrbp_1]
set tie_fanout 8

# CONTROL REGISTERS
# The register file, pass sequencer, accumulator control and readout, without their data buses.
proc control_unit {name} {
  if {[regexp {^u_regs\.} $name]} {
    return regs
  }
  if {[regexp {^u_pass_seq\.} $name] && ![regexp {^u_pass_seq\.wm_a_din} $name]} {
    return pass_seq
  }
  if {[regexp {^u_accum\.(stage_|power_select|clear_|running|phase|bank_|saturated|acc_men|acc_wen|acc_ren|acc_addr)} $name]} {
    return accum
  }
  if {[regexp {^u_readout\.} $name] && ![regexp {^u_readout\.(fifo_data|res_data)} $name]} {
    return readout
  }
  return ""
}

set control_boxes [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [control_unit [top_level_name $inst]]
  if {$unit eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $control_boxes $unit]} {
    lassign [dict get $control_boxes $unit] x1 y1 x2 y2
    dict set control_boxes $unit [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  } else {
    dict set control_boxes $unit [list $x $y $x $y]
  }
}
if {[dict size $control_boxes] != 4} {
  error "control registers found in [dict keys $control_boxes], 4 units expected"
}

# GRID
# A coarse grid covers the standard-cell area and a fine one the box of the control registers. A
# point in a macro, its halo or the core's edge moves to the nearest free place within half a pitch,
# so that the channels beside the macros get clusters too. Legalization spreads a cluster's cells
# up to about 10 um from its point, and the spares check keeps them 10 um clear of every macro, so a
# point stands 30 um clear.
set fine_pitch [dbu 180.0]
set clearance [dbu 30.0]
set search_step [dbu 10.0]
set core [$block getCoreArea]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The strips in front of the macro pins hold each bank's capture, sum and address registers, whose
# wires are the shortest in the design. Clusters keep out of them too, but may abut them.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_point {x y} {
  global core clearance macro_boxes region_boxes
  if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance ||
      $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
      return 0
    }
  }
  foreach box $region_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

set control_x1 [tcl::mathfunc::min {*}[lmap box [dict values $control_boxes] {lindex $box 0}]]
set control_y1 [tcl::mathfunc::min {*}[lmap box [dict values $control_boxes] {lindex $box 1}]]
set control_x2 [tcl::mathfunc::max {*}[lmap box [dict values $control_boxes] {lindex $box 2}]]
set control_y2 [tcl::mathfunc::max {*}[lmap box [dict values $control_boxes] {lindex $box 3}]]

set points {}
for {set x [expr {[$core xMin] + $fine_pitch / 2}]} {$x < [$core xMax]} {incr x $fine_pitch} {
  for {set y [expr {[$core yMin] + $fine_pitch / 2}]} {$y < [$core yMax]} {incr y $fine_pitch} {
    set coarse [expr {(($x - [$core xMin]) / $fine_pitch) % 2 == 0 && (($y - [$core yMin]) / $fine_pitch) % 2 == 0}]
    set control [expr {$x >= $control_x1 - $fine_pitch / 2 && $x <= $control_x2 + $fine_pitch / 2 &&
                       $y >= $control_y1 - $fine_pitch / 2 && $y <= $control_y2 + $fine_pitch / 2}]
    if {!$coarse && !$control} {
      continue
    }
    set found {}
    for {set reach 0} {$reach <= $fine_pitch / 2 && $found eq ""} {incr reach $search_step} {
      for {set dx -$reach} {$dx <= $reach && $found eq ""} {incr dx $search_step} {
        set dy [expr {$reach - abs($dx)}]
        foreach sign {1 -1} {
          if {$found eq "" && [free_point [expr {$x + $dx}] [expr {$y + $sign * $dy}]]} {
            set found [list [expr {$x + $dx}] [expr {$y + $sign * $dy}]]
          }
        }
      }
    }
    if {$found ne ""} {
      lappend points $found
    }
  }
}

# CLOCK DOMAINS
# Flip-flops of clusters over the register file take aclk, which runs while clk is gated. The rest
# take the gated clk behind the root gate.
set gated_clock [[[$block findInst [core_name u_root_gate.u_gate]] findITerm GCLK] getNet]
set register_clock [[$block findBTerm aclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [dict get $control_boxes regs] regs_x1 regs_y1 regs_x2 regs_y2

# CLUSTERS
# The cells of a cluster start on its point, two rows of cells, and legalization spreads them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set cluster 0
set spare_cells 0
set counts [dict create]
foreach point $points {
  lassign $point x y
  set prefix spare_$cluster
  set cells {}
  set tied_pins {}
  foreach {kind master_name count} $logic_kinds {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      lappend cells $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend tied_pins [$inst findITerm [$mterm getName]]
        }
      }
      dict incr counts $kind
    }
  }

  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  lappend cells $flop
  lappend tied_pins [$flop findITerm D]
  set near_registers [expr {$x > $regs_x1 - $fine_pitch && $x < $regs_x2 + $fine_pitch &&
                            $y > $regs_y1 - $fine_pitch && $y < $regs_y2 + $fine_pitch}]
  [$flop findITerm CLK] connect [expr {$near_registers ? $register_clock : $gated_clock}]
  [$flop findITerm SCE] connect $scan_enable
  set q_net [odb::dbNet_create $block ${prefix}_q]
  [$flop findITerm Q] connect $q_net
  [$flop findITerm SCD] connect $q_net
  dict incr counts [expr {$near_registers ? "flop_aclk" : "flop_clk"}]

  set high [odb::dbInst_create $block $high_master ${prefix}_tiehi_0]
  set high_net [odb::dbNet_create $block ${prefix}_high_0]
  [$high findITerm L_HI] connect $high_net
  [$flop findITerm RESET_B] connect $high_net
  lappend cells $high

  set tie 0
  for {set first 0} {$first < [llength $tied_pins]} {incr first $tie_fanout} {
    set low [odb::dbInst_create $block $low_master ${prefix}_tielo_$tie]
    set low_net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$low findITerm L_LO] connect $low_net
    foreach pin [lrange $tied_pins $first [expr {$first + $tie_fanout - 1}]] {
      $pin connect $low_net
    }
    lappend cells $low
    incr tie
  }

  incr spare_cells [llength $cells]
  set offset 0
  set index 0
  foreach inst $cells {
    place_near $inst [expr {$x + $offset}] [expr {$y + ($index % 2) * $row_height}]
    if {$index % 2 == 1} {
      incr offset [[$inst getMaster] getWidth]
    }
    incr index
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  incr cluster
}

# REVISION TIES
proc row_at {x y} {
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - [dbu 10.0]} {
      continue
    }
    set distance [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $row
      set best $distance
    }
  }
  return $nearest
}

# Each bit of the revision byte comes from a tie cell of its own. A tie of the other value stands
# beside it, so that metal and vias alone can change the bit. Neither may be removed or resized.
# Global placement can put two ties on one site, and legalization moves no firm cell, so a pair
# that would overlap one placed before it is moved right along its row.
set revision_ties 0
set taken {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [$block findInst [core_name u_regs.u_revision.tie_$bit]]
  if {$tie eq "NULL"} {
    error "no revision tie for bit $bit"
  }
  set other [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? $high_master : $low_master}]
  set spare [odb::dbInst_create $block $other [core_name u_regs.u_revision.spare_$bit]]
  lassign [$tie getLocation] x y
  set row [row_at $x $y]
  set site_width [[$row getSite] getWidth]
  set y [[$row getBBox] yMin]
  set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width}]
  set width [expr {[[$tie getMaster] getWidth] + [[$spare getMaster] getWidth]}]
  while {[lsearch -exact [lmap span $taken {
    lassign $span other_y other_x1 other_x2
    expr {$other_y == $y && $x < $other_x2 && $other_x1 < $x + $width}
  }] 1] >= 0} {
    incr x $site_width
  }
  if {$x + $width > [[$row getBBox] xMax]} {
    error "no room in the row for the revision ties of bit $bit"
  }
  lappend taken [list $y $x [expr {$x + $width}]]
  foreach inst [list $tie $spare] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  $tie setDoNotTouch 1
  $spare setDoNotTouch 1
  incr revision_ties 2
}

global_connect

# REPORT
file mkdir [file join $::env(PNR_DIR) reports]
set report [open [file join $::env(PNR_DIR) reports spares.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "clusters        $cluster"
  dict for {kind count} $counts {
    puts $channel [format "%-15s %d" $kind $count]
  }
  puts $channel "revision ties   $revision_ties"
  puts $channel "spare cells     [expr {$spare_cells + $revision_ties / 2}]"
}
close $report

save_stage spares
