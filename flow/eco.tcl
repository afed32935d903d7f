source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage droute
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set reports [file join $::env(PNR_DIR) reports]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(LIMIT_MARGIN)

# Every pin is listed in the limit reports, because they are sorted by slack and not by the share
# of each limit used. A report that fills this many rows is taken as cut short.
set limit_rows 1000000

# REPORTS
# Each report ends with a line of its own, so that one cut short is never read as clean.
proc end_report {file_name} {
  set channel [open $file_name a]
  puts $channel "end of report"
  close $channel
}

proc start_section {file_name corner} {
  set channel [open $file_name a]
  puts $channel "corner $corner"
  close $channel
}

proc write_summary_report {phase} {
  set file_name [file join $::reports eco_${phase}_summary.rpt]
  report_corner_slacks $file_name
  end_report $file_name
}

proc write_endpoint_report {phase side} {
  set file_name [file join $::reports eco_${phase}_$side.rpt]
  set margin [expr {$side eq "setup" ? $::setup_margin : $::hold_margin}]
  file delete $file_name
  foreach corner {slow fast} {
    start_section $file_name $corner
    report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -scenes $corner \
      -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -format end \
      -no_line_splits -digits 3 >> $file_name
  }
  end_report $file_name
}

proc write_limit_report {phase} {
  set file_name [file join $::reports eco_${phase}_limits.rpt]
  file delete $file_name
  foreach corner {slow fast} {
    start_section $file_name $corner
    report_check_types -max_slew -max_capacitance -scenes $corner -max_count $::limit_rows \
      -no_line_splits -digits 3 >> $file_name
  }
  end_report $file_name
}

proc read_report {file_name} {
  if {![file isfile $file_name]} {
    error "ECO: report $file_name is missing"
  }
  set channel [open $file_name]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  if {[lindex $lines end] ne "end of report"} {
    error "ECO: report $file_name has no end line"
  }
  return [lrange $lines 0 end-1]
}

proc reject {file_name number line} {
  error "ECO: line $number of $file_name is not understood: '$line'"
}

# Worst and total slack by corner and side
proc read_summary_report {phase} {
  set file_name [file join $::reports eco_${phase}_summary.rpt]
  set slacks [dict create]
  set number 0
  foreach line [read_report $file_name] {
    incr number
    if {![regexp {^(slow|fast)\s+(setup|hold)\s+wns\s+(-?[0-9.]+) ns\s+tns\s+(-?[0-9.]+) ns$} $line \
          -> corner side wns tns]} {
      reject $file_name $number $line
    }
    dict set slacks "$corner $side" [list $wns $tns]
  }
  if {[dict size $slacks] != 4} {
    error "ECO: $file_name holds [dict size $slacks] of the 4 corner and side lines"
  }
  return $slacks
}

# Endpoints under the margin, as {corner pin slack}
proc read_endpoint_report {phase side} {
  set file_name [file join $::reports eco_${phase}_$side.rpt]
  set margin [expr {$side eq "setup" ? $::setup_margin : $::hold_margin}]
  set misses {}
  set corners {}
  set corner ""
  set number 0
  foreach line [read_report $file_name] {
    incr number
    if {[regexp {^corner (slow|fast)$} $line -> corner]} {
      lappend corners $corner
    } elseif {$corner eq ""} {
      reject $file_name $number $line
    } elseif {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
          $line -> pin required arrival slack]} {
      if {$slack < $margin} {
        lappend misses [list $corner $pin $slack]
      }
    } elseif {!($line eq "" || $line eq "No paths found."
                || [regexp {^(min|max)_delay/(hold|setup) group \S.*$} $line]
                || [regexp {^\s+Required\s+Actual$} $line]
                || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
                || [regexp {^-+$} $line])} {
      reject $file_name $number $line
    }
  }
  if {$corners ne {slow fast}} {
    error "ECO: $file_name has the corners '$corners', not 'slow fast'"
  }
  return $misses
}

# Pins past the limit margin, as {corner kind pin limit value}, and the worst share of each limit
proc read_limit_report {phase} {
  set file_name [file join $::reports eco_${phase}_limits.rpt]
  set misses {}
  set rows [dict create]
  set worst [dict create]
  set corner ""
  set kind ""
  set number 0
  foreach line [read_report $file_name] {
    incr number
    if {[regexp {^corner (slow|fast)$} $line -> corner]} {
      set kind ""
    } elseif {$corner eq ""} {
      reject $file_name $number $line
    } elseif {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      dict set rows "$corner $kind" 0
      dict set worst "$corner $kind" 0.0
    } elseif {$kind ne ""
              && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                    $line -> pin limit value slack]} {
      dict incr rows "$corner $kind"
      if {$limit > 0} {
        set share [expr {100.0 * $value / $limit}]
        if {$share > [dict get $worst "$corner $kind"]} {
          dict set worst "$corner $kind" $share
        }
        if {$share > 100.0 - $::limit_margin} {
          lappend misses [list $corner $kind $pin $limit $value]
        }
      }
    } elseif {!($line eq ""
                || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]
                || [regexp {^-+$} $line])} {
      reject $file_name $number $line
    }
  }
  foreach section {{slow slew} {slow capacitance} {fast slew} {fast capacitance}} {
    if {![dict exists $rows $section] || [dict get $rows $section] == 0} {
      error "ECO: $file_name has no rows of max $section"
    }
    if {[dict get $rows $section] >= $::limit_rows} {
      error "ECO: $file_name is cut short at max $section"
    }
  }
  return [list $misses $worst]
}

proc read_routed_reports {phase} {
  lassign [read_limit_report $phase] limit_misses limit_worst
  return [dict create \
    slacks [read_summary_report $phase] \
    setup [read_endpoint_report $phase setup] \
    hold [read_endpoint_report $phase hold] \
    limits $limit_misses \
    limit_worst $limit_worst]
}

# Worst value and count past the margin for each check
proc result_rows {results} {
  set rows {}
  foreach corner {slow fast} {
    foreach side {setup hold} {
      set count [llength [lsearch -all -index 0 -exact [dict get $results $side] $corner]]
      set wns [lindex [dict get $results slacks "$corner $side"] 0]
      lappend rows [list "$corner $side slack" [format "%.3f ns" $wns] $count]
    }
    foreach kind {slew capacitance} {
      set count 0
      foreach miss [dict get $results limits] {
        if {[lindex $miss 0] eq $corner && [lindex $miss 1] eq $kind} {
          incr count
        }
      }
      set share [dict get $results limit_worst "$corner $kind"]
      lappend rows [list "$corner max $kind" [format "%.0f %% of limit" $share] $count]
    }
  }
  return $rows
}

proc write_summary {before after notes} {
  set lines [list [format "margins: setup %.3f ns, hold %.3f ns, limits %d %%" \
    $::setup_margin $::hold_margin $::limit_margin] ""]
  lappend lines [format "%-24s %-18s %6s   %-18s %6s" check routed count "after ECO" count]
  foreach row_before [result_rows $before] row_after [result_rows $after] {
    lassign $row_before check worst_before count_before
    lassign $row_after check worst_after count_after
    lappend lines [format "%-24s %-18s %6d   %-18s %6d" $check $worst_before $count_before \
      $worst_after $count_after]
  }
  lappend lines "" {*}$notes
  set report [open [file join $::reports eco_summary.rpt] w]
  foreach channel [list stdout $report] {
    puts $channel [join $lines "\n"]
  }
  close $report
}

# NETLIST
proc pin_object {name} {
  if {[string first / $name] < 0} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    error "ECO: the reported pin $name is not in the design"
  }
  return $object
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ROUTED VIOLATIONS
extract_routed_wires
write_summary_report routed
write_endpoint_report routed setup
write_endpoint_report routed hold
write_limit_report routed
set before [read_routed_reports routed]

set setup_misses [dict get $before setup]
set hold_misses [dict get $before hold]
set limit_misses [dict get $before limits]

# NOTHING TO FIX
# The routed database is copied as it is, with a new date so that make takes the stage as done.
if {[llength $setup_misses] + [llength $hold_misses] + [llength $limit_misses] == 0} {
  write_summary $before $before {"nothing to fix: droute.odb saved unchanged as eco.odb"}
  set saved [file join $::env(PNR_DIR) eco.odb]
  file copy -force [file join $::env(PNR_DIR) droute.odb] $saved
  file mtime $saved [clock seconds]
  exit
}

set masters_before [instance_masters]
set pins_before [net_pins]
global_route -start_incremental

# LIMITS
# Every other net is held, so that the repair reaches only the nets that the reports name.
set limit_nets {}
foreach miss $limit_misses {
  lappend limit_nets [get_full_name [get_nets -of_objects [pin_object [lindex $miss 2]]]]
}
set limit_nets [lsort -unique $limit_nets]
if {[llength $limit_nets] > 0} {
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $limit_nets]
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  unset_dont_touch [get_nets *]
}

# SETUP
# The repair stays off the clock tree, moves no placed cell and adds no buffer: it sizes and swaps
# cells. On spa's routed layout with a setup margin of 0.85 ns it once added 995 buffers, whose
# nets, routed again, broke the slew and load limits, and the ECO was refused.
if {[llength $setup_misses] > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -skip_buffering \
    {*}$::env(ECO_SETUP_OPTIONS)
}

# HOLD
if {[llength $hold_misses] > 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
}

# The hold repair can leave a few endpoints short. Each gets delay cells in front of its pin,
# grown one size at a time while its setup slack allows.
write_endpoint_report repaired hold
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach pin_name [lsort -unique [lmap miss [read_endpoint_report repaired hold] {lindex $miss 1}]] {
  set pin [pin_object $pin_name]
  for {set count 0} {$count < 4 && [get_property $pin slack_min] < $hold_margin} {incr count} {
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold]]
    if {[get_property $pin slack_max] < $setup_margin} {
      # An empty or unmatched argument would strip every buffer in the design.
      set cell [get_cells $buffer]
      if {[llength $cell] != 1} {
        error "ECO: delay cell $buffer is not found"
      }
      remove_buffers $cell
      break
    }
    foreach cell [lrange $delay_cells 1 end] {
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
      set previous [get_property [get_cells $buffer] ref_name]
      replace_cell $buffer $cell
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $buffer $previous
        break
      }
    }
  }
}

# CHANGES
set masters_after [instance_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    lappend added $name
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized $name
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    lappend removed $name
  }
}

# PLACEMENT
# Only new and resized cells may move, so every other placed cell is locked for the legalizer.
set changed [dict create]
foreach name [concat $added $resized] {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Nets of changed cells, and nets whose pins changed
set pins_after [net_pins]
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc [file join $reports eco_route_drc_check.rpt]
set check [open [file join $reports eco_route_drc_check.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check
set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]

# RESULT
extract_routed_wires
write_summary_report after
write_endpoint_report after setup
write_endpoint_report after hold
write_limit_report after
set after [read_routed_reports after]

set changes [open [file join $reports eco_changes.rpt] w]
puts $changes "cells added [llength $added]"
foreach name [lsort -dictionary $added] {
  puts $changes "  $name [dict get $masters_after $name]"
}
puts $changes "cells resized [llength $resized]"
foreach name [lsort -dictionary $resized] {
  puts $changes "  $name [dict get $masters_before $name] -> [dict get $masters_after $name]"
}
puts $changes "cells removed [llength $removed]"
foreach name [lsort -dictionary $removed] {
  puts $changes "  $name [dict get $masters_before $name]"
}
puts $changes "nets routed again [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $changes "  $name"
}
close $changes

set remaining [expr {[llength [dict get $after setup]] + [llength [dict get $after hold]] \
  + [llength [dict get $after limits]]}]
write_summary $before $after [list \
  "cells added [llength $added], resized [llength $resized], removed [llength $removed]" \
  "nets routed again [dict size $touched]" \
  "router markers $markers" \
  "antenna nets $antennas" \
  "checks past their margin after the ECO $remaining"]

# The router's markers and antennas must stay at 0, or the layout is not saved.
if {$markers > 0 || $antennas > 0} {
  error "ECO: $markers router markers and $antennas antenna nets after routing"
}

# WORSE THAN ROUTED
# Routing again can detour a net that the ECO never touched: in one run a BIST data net grew from
# 394 to 1,546 um and its macro pins went from under the limit to 139 % of it. Where the ECO leaves
# a limit past 100 % and worse than the routed database did, the routed database is saved unchanged,
# provided that it meets setup and hold at both corners. Otherwise the stage stops.
set worse {}
dict for {section share} [dict get $after limit_worst] {
  if {$share > 100.0 && $share > [dict get $before limit_worst $section]} {
    lappend worse [format "%s %.0f %% (routed %.0f %%)" $section $share [dict get $before limit_worst $section]]
  }
}
if {[llength $worse] > 0} {
  foreach corner {slow fast} {
    foreach side {setup hold} {
      if {[lindex [dict get $before slacks "$corner $side"] 0] < 0} {
        error "ECO: limits worse after the ECO ([join $worse {, }]) and $corner $side slack negative before it"
      }
    }
  }
  set note "ECO refused, limits worse after it: [join $worse {, }]; droute.odb saved unchanged as eco.odb"
  set report [open [file join $reports eco_summary.rpt] a]
  puts $report $note
  close $report
  puts $note
  set saved [file join $::env(PNR_DIR) eco.odb]
  file copy -force [file join $::env(PNR_DIR) droute.odb] $saved
  file mtime $saved [clock seconds]
  exit
}
save_stage eco
