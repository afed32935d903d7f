source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(PLACE_FROM)
set_dont_use $::env(DONT_USE_CELLS)

# LEGALIZATION
detailed_placement
improve_placement

# ELECTRICAL REPAIR
# Repair follows the last moves, so that no slew or load limit opens up again behind it.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# MACRO PIN TIES
# The repair gives every constant pin of a macro a tie cell of its own: in spa 524, for the mask
# pins of the eight macros and their delay pins. With MACRO_TIE_GROUP set, the tied pins of each
# macro are taken in the order of their place along its edge, in groups of at most that many pins
# of one level, within the Liberty fanout limit of 8. The tie cell of each group's middle pin drives
# the group, the others are removed, and the group's net is set dont_touch, so that later repairs
# keep it whole.
set tie_group $::env(MACRO_TIE_GROUP)
if {$tie_group ne "" && $tie_group > 0} {
  set block [ord::get_db_block]
  set ties_before 0
  set ties_after 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set tied {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        continue
      }
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] != 1} {
        continue
      }
      set tie [[lindex $others 0] getInst]
      set master [[$tie getMaster] getName]
      if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "macro ties: pin [$macro getName]/[[$iterm getMTerm] getName] has no shape"
      }
      lappend tied [list $master $x $y $iterm $tie $net]
    }
    incr ties_before [llength $tied]
    foreach master {sg13g2_tiehi sg13g2_tielo} {
      set pins [lsort -integer -index 1 [lsort -integer -index 2 [lsearch -all -inline -index 0 $tied $master]]]
      for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
        set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
        set kept [lindex $group [expr {[llength $group] / 2}]]
        set kept_net [lindex $kept 5]
        foreach member $group {
          if {$member eq $kept} {
            continue
          }
          lassign $member - - - iterm tie net
          $iterm disconnect
          $iterm connect $kept_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
        }
        $kept_net setDoNotTouch 1
        incr ties_after
      }
    }
  }
  puts "macro ties: $ties_before tie cells on macro pins, $ties_after after grouping by $tie_group"
  detailed_placement
}

# SPARE CELLS CLEAR OF THE MACROS
# Legalization can push a spare cell in a crowded channel into the 10 um that the spares check keeps
# clear of every macro: spare_42_flop of spa4, whose cluster point stood 30 um clear, ended 7.6 um
# below working bank 3. Such a cell moves straight away from the macro to the nearest row and site
# 12 um clear, along the row past any firm cell there, is set firm, and the other cells are
# legalized around it.
set block [ord::get_db_block]
set clear [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_y0 [[$first_row getBBox] yMin]
set row_x0 [[$first_row getBBox] xMin]
set firm_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend firm_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc firm_overlap {x1 y1 x2 y2} {
  foreach box $::firm_boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach macro $macro_boxes {
    set box [$inst getBBox]
    if {!([$box xMax] > [$macro xMin] - $clear && [$box xMin] < [$macro xMax] + $clear &&
          [$box yMax] > [$macro yMin] - $clear && [$box yMin] < [$macro yMax] + $clear)} {
      continue
    }
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set moves [list \
      [list 0 [expr {[$macro yMin] - $clear - $height - $y}]] \
      [list 0 [expr {[$macro yMax] + $clear - $y}]] \
      [list [expr {[$macro xMin] - $clear - $width - $x}] 0] \
      [list [expr {[$macro xMax] + $clear - $x}] 0]]
    set moves [lsort -command {apply {{a b} {
      expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}}}} $moves]
    lassign [lindex $moves 0] dx dy
    set new_x [expr {$x + $dx}]
    set new_y [expr {$y + $dy}]
    if {$dy < 0} {
      set new_y [expr {$row_y0 + int(floor(double($new_y - $row_y0) / $row_height)) * $row_height}]
    } elseif {$dy > 0} {
      set new_y [expr {$row_y0 + int(ceil(double($new_y - $row_y0) / $row_height)) * $row_height}]
    }
    if {$dx < 0} {
      set new_x [expr {$row_x0 + int(floor(double($new_x - $row_x0) / $site_width)) * $site_width}]
    } else {
      set new_x [expr {$row_x0 + int(ceil(double($new_x - $row_x0) / $site_width)) * $site_width}]
    }
    while {[firm_overlap $new_x $new_y [expr {$new_x + $width}] [expr {$new_y + $height}]]} {
      incr new_x $site_width
    }
    lappend firm_boxes [list $new_x $new_y [expr {$new_x + $width}] [expr {$new_y + $height}]]
    set orient ""
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $new_y} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      error "no row at y [expr {$new_y / double([$block getDbUnitsPerMicron])}] um for [$inst getName]"
    }
    puts "spare cell [$inst getName] moved clear of a macro, from ([expr {$x / double([$block getDbUnitsPerMicron])}],\
      [expr {$y / double([$block getDbUnitsPerMicron])}]) by ([expr {($new_x - $x) / double([$block getDbUnitsPerMicron])}],\
      [expr {($new_y - $y) / double([$block getDbUnitsPerMicron])}]) um"
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved > 0} {
  detailed_placement
}
check_placement

save_stage place
