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
