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
}
close $report
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}

save_stage scan
