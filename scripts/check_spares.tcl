source [file join [file dirname [info script]] .. flow setup.tcl]

# Limits of the specification's spare cell plan.
set max_distance_um 250.0
set min_logic_share_pct 1.0
set min_flops 32
set max_revision_gap_um 10.0

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Net at the far side of buffers and inverters, and the port it comes from if any.
proc source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set values {sg13g2_tielo 0 sg13g2_tiehi 1}
  set master [[$driver getMaster] getName]
  return [expr {[dict exists $values $master] ? [dict get $values $master] : ""}]
}

proc spare_in_use {inst kind} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !($kind eq "flop" && $pin eq "Q")} {
        return 1
      }
    } elseif {$kind eq "flop"} {
      if {($pin eq "D" && [tie_value $net] ne "0") || ($pin eq "RESET_B" && [tie_value $net] ne "1")} {
        return 1
      }
    } elseif {[$iterm isInputSignal] && [tie_value $net] ne "0"} {
      return 1
    }
  }
  return 0
}

# SPARE CELLS
# Names spare_CLUSTER_KIND_INDEX; ties spare_CLUSTER_tielo_N and _tiehi_N.
set kinds [dict create]
set used [dict create]
set used_flops {}
set logic_count 0
set flops {}
set standard_cells 0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  incr standard_cells
  if {![regexp {^spare_(\d+)_([a-z0-9]+)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  # A spare that an ECO has taken drives a net, or has a pin off its tie. It is counted apart, and
  # neither the bounds nor the distances count it.
  if {[spare_in_use $inst $kind]} {
    dict lappend used $kind $inst
    if {$kind eq "flop"} {
      lappend used_flops $inst
    }
    continue
  }
  dict lappend kinds $kind $inst
  if {$kind eq "flop"} {
    lappend flops $inst
    continue
  }
  incr logic_count
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FLIP-FLOPS
# D low and RESET_B high from ties, SCE on scan_en, SCD on a chain, and the clock from a port.
# A flip-flop in use keeps its clock, SCE and chain, and is not counted by domain.
set domains [dict create clk 0 aclk 0]
foreach flop [concat $flops $used_flops] {
  set name [$flop getName]
  if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} {
    fail "$name SCE not on scan_en"
  }
  set shift_net [[$flop findITerm SCD] getNet]
  if {$shift_net eq "NULL" || $shift_net eq [[$flop findITerm Q] getNet]} {
    fail "$name not on a scan chain"
  }
  set port [source_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    fail "$name clocked from '$port'"
  } elseif {$flop in $flops} {
    dict incr domains $port
  }
}

# PLACEMENT
# No spare lies in a macro or its halo.
set halo [dbu 10.0]
foreach group [list $kinds $used] {
  foreach inst [concat {*}[dict values $group]] {
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      lassign $macro x1 y1 x2 y2
      if {[$box xMax] > $x1 - $halo && [$box xMin] < $x2 + $halo && [$box yMax] > $y1 - $halo && [$box yMin] < $y2 + $halo} {
        fail "[$inst getName] in a macro or its halo"
        break
      }
    }
  }
}

# DISTANCE
# From each register of the control units to the nearest spare of each kind, Manhattan.
set registers 0
set worst [dict create]
set lost [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] ||
      [regexp {^spare_} [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {$::env(CORE) ne "" && [string first $::env(CORE). $name] == 0} {
    set name [string range $name [string length $::env(CORE).] end]
  }
  if {!([regexp {^u_regs\.} $name] ||
        ([regexp {^u_pass_seq\.} $name] && ![regexp {^u_pass_seq\.wm_a_din} $name]) ||
        [regexp {^u_accum\.(stage_|power_select|clear_|running|phase|bank_|saturated|acc_men|acc_wen|acc_ren|acc_addr)} $name] ||
        ([regexp {^u_readout\.} $name] && ![regexp {^u_readout\.(fifo_data|res_data)} $name]))} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  dict for {kind spares} $kinds {
    set nearest {}
    foreach spare $spares {
      lassign [center $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {![dict exists $worst $kind] || $nearest > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest $name]
    }
    # A register loses its nearest spare of a kind where a spare in use lay nearer than any free one.
    if {[dict exists $used $kind]} {
      foreach spare [dict get $used $kind] {
        lassign [center $spare] sx sy
        if {abs($sx - $x) + abs($sy - $y) < $nearest} {
          dict incr lost $kind
          break
        }
      }
    }
  }
}
set lost_kinds [lmap kind [lsort [dict keys $lost]] {format "%s %d" $kind [dict get $lost $kind]}]
puts "spares control registers whose nearest spare of a kind is in use: [join [concat {*}[dict values $lost]] +] ([join $lost_kinds ", "])"
if {$registers < 500} {
  fail "only $registers control registers found"
}
foreach kind {inv nand2 nor2 a21oi o21ai xor2 mux2 buf4 flop} {
  if {![dict exists $kinds $kind]} {
    fail "no spare $kind"
    continue
  }
  lassign [dict get $worst $kind] distance register
  set distance [microns $distance]
  puts [format "spares %-6s %4d cells, farthest control register %6.1f um (%s)" $kind \
    [llength [dict get $kinds $kind]] $distance $register]
  if {$distance > $max_distance_um} {
    fail "$kind $distance um from $register, over $max_distance_um um"
  }
}

# SHARE
set share [expr {100.0 * $logic_count / $standard_cells}]
puts [format "spares logic %d of %d standard cells (%.2f %%), flip-flops %d (clk %d, aclk %d), %d control registers" \
  $logic_count $standard_cells $share [llength $flops] [dict get $domains clk] [dict get $domains aclk] $registers]
if {$share < $min_logic_share_pct} {
  fail "spare logic [format %.2f $share] % of the standard cells, under $min_logic_share_pct %"
}
if {[llength $flops] < $min_flops} {
  fail "[llength $flops] spare flip-flops, under $min_flops"
}
if {[dict get $domains aclk] == 0 || [dict get $domains clk] == 0} {
  fail "spare flip-flops on one clock only"
}

# SPARES IN USE
# Exactly the spares that the change list of the layout names are in use; without a list, none.
set listed {}
if {$::env(CHECK_SPARES_USED) ne ""} {
  set list_file [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(?:connect|disconnect)\s+(spare_\d+_[a-z0-9]+(?:_\d+)?)\s} $line -> name]} {
      lappend listed $name
    }
  }
  close $list_file
}
set listed [lsort -unique $listed]
set in_use [lsort [lmap inst [concat {*}[dict values $used]] {$inst getName}]]
if {$in_use ne $listed} {
  fail "spares in use ([join $in_use ", "]) are not those of the change list ([join $listed ", "])"
}
set used_kinds [lmap kind [lsort [dict keys $used]] {format "%s %d" $kind [llength [dict get $used $kind]]}]
puts "spares in use: [llength $in_use] ([join $used_kinds ", "])"

# REVISION TIES
# Each bit has two ties of opposite value side by side. Exactly one of them drives the bit's net, and
# the byte that the live ties give is the revision of the sources judged.
proc load_count {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  return 0
}

set pairs 0
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [$block findInst [expr {$::env(CORE) ne "" ? "$::env(CORE)." : ""}]u_regs.u_revision.tie_$bit]
  set spare [$block findInst [expr {$::env(CORE) ne "" ? "$::env(CORE)." : ""}]u_regs.u_revision.spare_$bit]
  if {$tie eq "NULL" || $spare eq "NULL"} {
    fail "revision bit $bit lacks a tie"
    continue
  }
  set masters [lsort [list [[$tie getMaster] getName] [[$spare getMaster] getName]]]
  if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
    fail "revision bit $bit ties are $masters"
    continue
  }
  set loads [list [load_count $tie] [load_count $spare]]
  if {[lsort -integer $loads] ne [list 0 [lindex [lsort -integer $loads] 1]] || [lindex [lsort -integer $loads] 1] == 0} {
    fail "revision bit $bit ties drive $loads loads, one tie with loads expected"
    continue
  }
  set live [expr {[lindex $loads 0] > 0 ? $tie : $spare}]
  if {[[$live getMaster] getName] eq "sg13g2_tiehi"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
  lassign [center $tie] x1 y1
  lassign [center $spare] x2 y2
  set gap [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  if {$gap > $max_revision_gap_um} {
    fail "revision bit $bit ties $gap um apart"
  } else {
    incr pairs
  }
}
set revision [format "0x%02x" $revision]
set expected [format "0x%02x" [expr {"0x$::env(CHECK_REVISION)"}]]
puts "spares revision ties: $pairs of 8 bits with both ties within $max_revision_gap_um um, live revision $revision, sources $expected"
if {$revision ne $expected} {
  fail "revision ties give $revision, the sources $expected"
}

if {[llength $failures] == 0} {
  puts "PASS spares: [llength $flops] flip-flops and $logic_count logic cells free ([format %.2f $share] %), [llength $in_use] in use as listed, every control register within $max_distance_um um of a free spare of each kind, revision $revision"
  exit 0
}
foreach failure [lrange $failures 0 9] {
  puts "spares $failure"
}
puts "FAIL spares: [llength $failures] faults, such as [lindex $failures 0]"
exit 1
