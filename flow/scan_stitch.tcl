source [file join [file dirname [info script]] setup.tcl]

open_stage place
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port of a register, traced back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Removes a net's driver chain of tie cells and buffers once nothing else reads it.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 ||
        ![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next_net
  }
}

# DOMAINS
# Chains 0 to 5 take the clk registers and chains 6 and 7 the aclk ones.
set domains [dict create clk {} aclk {}]
set strays {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    lappend strays [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $strays] > 0} {
  error "[llength $strays] scan flops on no known clock: [lrange $strays 0 4]"
}

# ORDER
# A domain's registers are cut into upright strips of equal count, one a chain. Each chain runs north
# up the west half of its strip and back south down the east half, row band by row band, so that it
# starts and ends near the scan pins on the south edge.
set band [dbu 20.0]

proc serpentine {flops band north} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set east [expr {!$north}]
  set keys [lsort -integer [dict keys $rows]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc strips {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

set chains {}
foreach {port first_chain count} {clk 0 6 aclk 6 2} {
  foreach strip [strips [dict get $domains $port] $count] {
    lassign [strips $strip 2] west east
    set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    lappend chains [lmap flop $order {lindex $flop 0}]
  }
}

# SYNCHRONIZER ENDS
# No chain may end on the first stage of a synchronizer, since scan_out would then carry its
# metastable output. The last register trades places with the one before it.
set chains [lmap chain $chains {
  set last [lindex $chain end]
  if {[regexp {sync\.first} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  set chain
}]

# STITCH
# Each SCD leaves its own Q for the Q of the register before it. The first takes scan_in, and the
# last drives scan_out in place of the tie cell that the RTL left there.
set index 0
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $chain {
    set shift_data [$inst findITerm SCD]
    $shift_data disconnect
    $shift_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  remove_dead_drivers $tie_net
  $output connect $previous
  incr index
}

# PLACEMENT
# The new port nets are long and the scan_out ones drive the port load, so they get repeaters.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

# REPORT
set report [open [file join $::env(PNR_DIR) reports scan_chains.rpt] w]
set index 0
foreach chain $chains {
  set length 0
  set previous [lindex $chain 0]
  foreach inst [lrange $chain 1 end] {
    set a [$previous getBBox]
    set b [$inst getBBox]
    set length [expr {$length + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    set previous $inst
  }
  set line [format "chain %d  %-5s %5d flops  %8.0f um  ends on %s" $index [clock_port [lindex $chain 0]] \
    [llength $chain] [microns $length] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
  incr index
}
close $report

save_stage stitch
