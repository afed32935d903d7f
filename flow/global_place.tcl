source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_dont_use $::env(DONT_USE_CELLS)

# BANK REGIONS
# Each macro's read-data capture registers, the accumulator's sum registers that they feed, and the
# registers that drive its write data and address are kept in a strip in front of its pin edge, so
# that the accumulation loop and the wires into the macro pins stay short. R0 macros have their pins
# at the bottom, MX ones at the top.
set block [ord::get_db_block]
set pin_keepout 15.0
set strip_depth [dict create acc 40.0 wm 30.0]
set members [dict create]
foreach inst [$block getInsts] {
  set name [top_level_name $inst]
  if {[regexp {^g_(acc|wm)\\?\[(\d)\\?\]\.} $name -> kind bank] && [[$inst getMaster] getType] ne "BLOCK"} {
    dict lappend members $kind$bank $inst
  } elseif {[regexp {^u_accum\.sum\\?\[(\d)\\?\]} $name -> bank]} {
    dict lappend members acc$bank $inst
  } elseif {[regexp {^u_accum\.acc_din\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend members acc[expr {$bit / 64}] $inst
  } elseif {[regexp {^u_accum\.acc_addr\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend members acc[expr {$bit / 8}] $inst
  } elseif {[regexp {^(?:u_pass_seq\.wm_a_din|u_write_perm\.dout)\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend members wm[expr {$bit / 32}] $inst
  } elseif {[regexp {^u_pass_seq\.wm_[ab]_addr\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend members wm[expr {$bit / 8}] $inst
  }
}
set regions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {^g_(acc|wm)\\?\[(\d)\\?\]\.} [top_level_name $inst] -> kind bank]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] - [dbu $pin_keepout]}]
    set y1 [expr {$y2 - [dbu [dict get $strip_depth $kind]]}]
  } else {
    set y1 [expr {[$box yMax] + [dbu $pin_keepout]}]
    set y2 [expr {$y1 + [dbu [dict get $strip_depth $kind]]}]
  }
  set region [odb::dbRegion_create $block bank_$kind$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region bank_$kind$bank]
  if {![dict exists $members $kind$bank]} {
    error "no register found for region bank_$kind$bank"
  }
  foreach member [dict get $members $kind$bank] {
    $group addInst $member
  }
  puts "region bank_$kind$bank: [llength [dict get $members $kind$bank]] cells"
  incr regions
}
if {$regions != 8} {
  error "$regions bank regions made, 8 expected"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage gpl
