source [file join [file dirname [info script]] corners.tcl]

open_stage stitch
estimate_corner_wires $::env(WIRE_CORNERS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port meets a buffer of its own ahead of the logic. Clock ports get theirs from the
# tree, and ports held by case analysis switch in no mode.
buffer_ports -inputs -outputs

# ROOT GATE
# The root gate stands in the first rows beside the clk pin, so that the gated tree starts at the
# edge and the ungated branch stays short. It is locked there for the rest of the flow.
set root_gate [$block findInst [core_name u_root_gate.u_gate]]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set gate_x [expr {[microns [$core xMin]] + 2.0}]
set gate_y [expr {[microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
place_inst -name [$root_gate getName] -location [list $gate_x $gate_y]
detailed_placement
$root_gate setPlacementStatus LOCKED

# TREE
# IHP's Liberty limits every net to a fanout of 8, the tree's too.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# STRAY SINKS
# The tree builder's clusters can hold a register far from the rest. One 205 um from its leaf buffer
# read 156 ps of clock slew at the typical corner in sign-off, against 150 ps. Where
# CTS_STRAY_DISTANCE is set, a register farther than that from its leaf buffer moves to the nearest
# leaf of the same clock net that is nearer and has room under the fanout limit.
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

if {[info exists ::env(CTS_STRAY_DISTANCE)] && $::env(CTS_STRAY_DISTANCE) ne ""} {
  set limit [dbu $::env(CTS_STRAY_DISTANCE)]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> root] && [$inst findITerm X] ne "NULL"} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  set kept 0
  dict for {root buffers} $leaves {
    foreach buffer $buffers {
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set reach [distance $buffer $x $y]
        if {$reach <= $limit} {
          continue
        }
        set best NULL
        foreach other $buffers {
          set other_net [[$other findITerm X] getNet]
          if {$other ne $buffer && [leaf_sinks $other_net] < 8 && [distance $other $x $y] < $reach} {
            set reach [distance $other $x $y]
            set best $other_net
          }
        }
        if {$best eq "NULL"} {
          incr kept
          puts "stray sink kept: [[$iterm getInst] getName], [microns $reach] um from [$buffer getName]"
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "stray sinks moved: $moved, kept: $kept"
}

# LEAF SIZES
# The tree builder sizes the leaf buffers for a slew well under the sign-off's limit. A leaf buffer
# of size 4 that drives register clock pins alone takes size 2, which halves its internal power and
# leaves the slew at the registers within the limit.
set downsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
    continue
  }
  set registers_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    replace_cell $inst sg13g2_buf_2
    incr downsized
  }
}
puts "leaf buffers downsized: $downsized"

set ::clock_tree_built 1
estimate_parasitics -placement

# Mean of the early and late arrival of the rising clock edge at a pin, at the slow corner. Behind
# an odd number of inverters that edge falls.
proc arrival_at {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  regexp {\^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late
  if {[string is double -strict $rise_early]} {
    return [expr {($rise_early + $rise_late) / 2}]
  }
  return [expr {($fall_early + $fall_late) / 2}]
}

proc input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# MACRO CLOCKS
# The macros' hold time on DIN and BM reaches 1 ns at the slow corner, so their clock pins run ahead
# of the registers that drive them. The tree builder gives the macros leaf buffers of their own.
# Each of these is moved up the tree to the net whose arrival comes nearest the lead, keeping the
# clock's polarity and the fanout limit.
set register_mean [mean_clock_arrival clk slow]
set macro_leaves [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "direction == input"] {
  if {[string match *CLK [get_property $pin lib_pin_name]]} {
    set leaf [driver_of [$block findNet [get_full_name [get_nets -of_objects $pin]]]]
    dict set macro_leaves $leaf $pin
  }
}
dict for {leaf macro_pin} $macro_leaves {
  set leaf_input [get_pins "[$leaf getName]/A"]
  set wanted [expr {[arrival_at $leaf_input] - ($::env(MACRO_CLOCK_LEAD) - ($register_mean - [arrival_at $macro_pin]))}]
  set best NULL
  set best_gap 1e9
  set inverted 0
  set net [input_net $leaf]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [input_net $driver]
    set gap [expr {abs([arrival_at [get_pins "[$driver getName]/A"]] - $wanted)}]
    if {!$inverted && [llength [$net getITerms]] <= 8 && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best ne "NULL"} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $best
  }
}
estimate_parasitics -placement
dict for {leaf macro_pin} $macro_leaves {
  puts [format "macro clock lead %.3f ns at %s" [expr {$register_mean - [arrival_at $macro_pin]}] \
    [get_full_name $macro_pin]]
}

# CLOCK BALANCE
# aclk is timed as synchronous to clk, so its small tree is delayed at the root by a chain of
# buffers beside the pin until its mean arrival meets that of clk.
set aclk_pin [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
set aclk_location [list [expr {[microns [$core xMax]] - 8.0}] \
  [microns [expr {([$aclk_pin yMin] + [$aclk_pin yMax]) / 2}]]]
set aclk_net [[$block findBTerm aclk] getNet]

# Over the fanout limit, the loads of the aclk port are first shared between two buffers of one size,
# so that both halves keep the same delay.
set loads {}
foreach iterm [$aclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $loads] > 8} {
  set half [expr {[llength $loads] / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    insert_buffer -load_pins [get_pins $part] -buffer_cell sg13g2_buf_4 -location $aclk_location \
      -buffer_name aclk_split -net_name aclk_split
  }
  estimate_parasitics -placement
  puts "aclk split: [llength $loads] loads under two buffers"
}
for {set step 0} {$step < 30} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  if {$gap < 0.05} {
    break
  }
  insert_buffer -net [$aclk_net getName] -buffer_cell sg13g2_buf_4 -location $aclk_location \
    -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
}
puts [format "aclk balance: %d buffers, clk %.3f ns, aclk %.3f ns" $step \
  [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow]]

detailed_placement
check_placement

# Port budgets count from the mean arrival of the built tree.
read_flow_sdc

# REPORT
estimate_parasitics -placement
set reports [file join $::env(PNR_DIR) reports]
report_cts -out_file [file join $reports cts.rpt]
set report [file join $reports clock_tree.rpt]
file delete $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> $report
  report_clock_skew -scenes $corner -digits 3 >> $report
}

save_stage cts
