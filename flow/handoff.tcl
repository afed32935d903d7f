source [file join [file dirname [info script]] setup.tcl]

set view $::env(HANDOFF_VIEW)
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# LIBRARIES
# A timing view reads its own corner's libraries alone. With several corners loaded, every view
# would get the slow corner's clock-to-output and hide hold misses at the parent. This holds for
# every Liberty view, of either mode and at every corner, so the session stops if it has more than
# one scene, a library that it was not given, or one cell in two libraries.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set loaded [lsort [lmap lib [get_libs *] {file normalize [get_property $lib filename]}]]
set given [lsort [lmap lib $::env(HANDOFF_LIBS) {file normalize $lib}]]
set cells [lmap cell [get_lib_cells */*] {get_name $cell}]
set repeated [expr {[llength $cells] - [llength [lsort -unique $cells]]}]
if {[llength [sta::scenes]] != 1 || $loaded ne $given || $repeated > 0} {
  error "view $::env(HANDOFF_VIEW) must be written with one corner loaded, but has [llength [sta::scenes]]\
    scenes, $repeated cells in two libraries, and reads [join $loaded {, }]"
}
read_db [file join $::env(HANDOFF_LAYOUT_DIR) final.odb]

# Rectangles of the die that lie outside every hole, as {x1 y1 x2 y2} in database units. The
# die is cut into bands at the holes' edges, and a free span is carried up while the bands
# above leave it free.
proc outside_holes {die holes} {
  lassign $die die_x1 die_y1 die_x2 die_y2
  set edges [list $die_y1 $die_y2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend edges [expr {max($y1, $die_y1)}] [expr {min($y2, $die_y2)}]
  }
  set edges [lsort -integer -unique $edges]

  set done {}
  set growing [dict create]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 < $high && $y2 > $low} {
        lappend spans [list [expr {max($x1, $die_x1)}] [expr {min($x2, $die_x2)}]]
      }
    }
    set free {}
    set x $die_x1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $die_x2} {
      lappend free [list $x $die_x2]
    }

    set next [dict create]
    foreach span $free {
      if {[dict exists $growing $span]} {
        dict set next $span [dict get $growing $span]
        dict unset growing $span
      } else {
        dict set next $span $low
      }
    }
    dict for {span bottom} $growing {
      lappend done [list [lindex $span 0] $bottom [lindex $span 1] $low]
    }
    set growing $next
  }
  dict for {span bottom} $growing {
    lappend done [list [lindex $span 0] $bottom [lindex $span 1] $die_y2]
  }
  return $done
}

if {$view eq "lef"} {
  # LEF ABSTRACT
  set lef [file join $out $top.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # OBSTRUCTIONS
  # The abstract blocks each occupied layer over the whole die, pins included, which would leave
  # the parent no legal way onto a pin. Each layer is blocked again everywhere but a clearance
  # round its own pins, the layer's spacing to a wire as wide as the die.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set wide [expr {min([$die_box dx], [$die_box dy])}]

  set text [read [set channel [open $lef]]]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no obstruction section in $lef"
  }
  set layers {}
  foreach {- name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]] {
    if {$name ni $layers} {
      lappend layers $name
    }
  }

  set holes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set clearance [$layer getSpacing $wide $wide]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }

  set obstructions "\n  OBS\n"
  foreach name $layers {
    if {[$tech findLayer $name] eq "NULL"} {
      error "obstruction on unknown layer $name"
    }
    append obstructions "    LAYER $name ;\n"
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    foreach rect [outside_holes $die $layer_holes] {
      append obstructions "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $units}]}]] ;\n"
    }
  }
  append obstructions "  END\n"
  set text [string replace $text {*}$section $obstructions]

  # RELEASE
  # The release is named in a comment below the writer's line, the only line in which two
  # releases of one frozen outline may differ. Release 1.0 carries none.
  set revision $::env(HANDOFF_REVISION)
  if {$revision ne ""} {
    set at [expr {[string match "#*" $text] ? [string first "\n" $text] + 1 : 0}]
    set text "[string range $text 0 [expr {$at - 1}]]# $revision\n[string range $text $at end]"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "obstructions on [join $layers {, }]"

} else {
  # PARASITICS
  # The views take the sign-off's extraction of their corner, so that the parent times the block
  # as it was signed off.
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)

  if {$view in {func shift}} {
    # CONSTRAINTS BY MODE
    # Port budgets are resolved against this layout's clock arrivals at the slow corner, so the
    # written file needs no helper script.
    write_sdc -digits 4 [file join $out ${top}_$view.sdc]

  } else {
    # TIMING VIEW
    # The SPEF is read again after the constraints, because a load set after the parasitics is
    # timed wrongly until then.
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    report_checks -path_delay min_max -format end -digits 3
    write_timing_model -library_name ${top}_$view -cell_name $top [file join $out ${top}_$view.lib]
  }
}
