source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each flop becomes its scan twin with SCE on scan_en and SCD on its own Q, so it holds its function
# until the chains are stitched after global placement. The instance keeps its name.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?_[0-9]+)$} [[$inst getMaster] getName] -> suffix]} {
    lappend flops $inst $suffix
  }
}
foreach {inst suffix} $flops {
  set name [$inst getName]
  set twin [$db findMaster sg13g2_sdfrbp$suffix]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  set q [$scan_flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of the gates that it infers low. Each goes to test_mode instead, so
# that test mode holds every gate open, and the tie cells and buffers left without a load are removed.
set test_mode [[$block findBTerm test_mode] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *clockgate* [$inst getName]]} {
    lappend gates $inst
  }
}
set regated 0
set removed 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set old_net [$enable getNet]
  $enable disconnect
  $enable connect $test_mode
  incr regated
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" ||
        ![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next_net
  }
}

# CAPTURE REGISTERS
# In spa4 the registers that capture an accumulator bank's read data take the size-2 scan flop. Each
# drives the read-add-write adder beside it and the long wires to the readout and the BIST read-back.
set resized 0
if {$::env(CAPTURE_FLOP) ne ""} {
  set capture_master [$db findMaster $::env(CAPTURE_FLOP)]
  foreach inst [$block getInsts] {
    if {[regexp {^g_acc\\?\[\d\\?\]\.u_acc_ram\.q\\?\[} [top_level_name $inst]]} {
      $inst swapMaster $capture_master
      incr resized
    }
  }
  if {$resized != 256} {
    error "$resized capture registers found, 256 expected"
  }
}

# RESET TIES
# Flops without a reset have their reset pin tied high. In spa4 each group of at most RESET_TIE_GROUP
# such pins, in name order so that the bits of a register stay together, gets a tie cell of its own,
# which placement puts among them. One tie cell for all would need a buffer tree for the fanout limit.
set tie_cells 0
set group_size $::env(RESET_TIE_GROUP)
if {$group_size > 0} {
  set tie_master [$db findMaster sg13g2_tiehi]
  set tied {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set reset [$inst findITerm RESET_B]
    set net [$reset getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        lappend tied [list [$inst getName] $reset]
        break
      }
    }
  }
  set tied [lsort -dictionary -index 0 $tied]
  for {set first 0} {$first < [llength $tied]} {incr first $group_size} {
    set tie [odb::dbInst_create $block $tie_master reset_tie_$tie_cells]
    set net [odb::dbNet_create $block reset_high_$tie_cells]
    [$tie findITerm L_HI] connect $net
    foreach pair [lrange $tied $first [expr {$first + $group_size - 1}]] {
      set reset [lindex $pair 1]
      $reset disconnect
      $reset connect $net
    }
    incr tie_cells
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match reset_tie_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm L_HI]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# REPORT
set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
file mkdir [file join $::env(PNR_DIR) reports]
set report [open [file join $::env(PNR_DIR) reports scan.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "scan flops swapped  $swapped"
  puts $channel "plain flops left    $remaining"
  puts $channel "gates on test_mode  $regated, $removed tie and buffer cells removed"
  puts $channel "capture flops       $resized resized"
  puts $channel "reset ties          $tie_cells"
}
close $report
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}

save_stage scan
