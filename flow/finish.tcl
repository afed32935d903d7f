source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

set reports [file join $::env(PNR_DIR) reports]

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# OUTPUTS
# The database and DEF are written ahead of extraction.
save_stage final
write_def [file join $::env(PNR_DIR) final.def]
write_verilog -remove_cells {sg13g2_fill_*} [file join $::env(PNR_DIR) final.v]

# TIMING ON EXTRACTED WIRES
# Functional mode, so scan_en is held at 0 again.
extract_routed_wires
report_corner_slacks [file join $reports final_summary.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $reports final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_design_rules.rpt]
file delete [file join $reports final_clock.rpt]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> [file join $reports final_clock.rpt]
}

# SCAN CHAINS
# Each chain is traced back from scan_out through repeaters and hold buffers to scan_in. Every scan
# flop must sit on exactly one chain, with no inversion between the ports.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set chained 0
set chain_report [open [file join $reports scan_chains_final.rpt] w]
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set inverted 0
  set start ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
      set start [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set line [format "chain %d  %5d flops  from %s  inverted %d" $index $flops \
    [expr {$start eq "" ? "nowhere" : $start}] $inverted]
  puts $line
  puts $chain_report $line
  if {$start eq "" || $inverted} {
    error "scan chain $index is broken: $line"
  }
  incr chained $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $chain_report "flops on chains $chained of $scan_flops"
close $chain_report
if {$chained != $scan_flops} {
  error "$chained of $scan_flops scan flops are on the chains"
}

# SUMMARY
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match sg13g2_fill_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set summary [open [file join $reports final_summary.rpt] a]
foreach channel [list stdout $summary] {
  puts $channel [format "cells          %d, %.0f um2" $cells $cell_area]
}
close $summary
