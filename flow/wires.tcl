# Extracted wires for the routed stages. With WIRE_CORNERS set, each corner gets the wires that
# sign-off times: via resistance from the technology LEF and the rules' capacitance scaled for the
# corner. The estimate table's via values are a tenth of the LEF's and stay in force for extraction
# unless they are replaced, and the rules hold nominal capacitance only.
proc extract_routed_wires {} {
  set_extraction_rules_file $::env(RCX_RULES)
  if {$::env(WIRE_CORNERS) eq ""} {
    extract_parasitics -for_timing
    return
  }

  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
  extract_parasitics -for_timing

  # SCALE BY CORNER
  set nominal [file join $::env(PNR_DIR) routed.spef]
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extraction: $nominal does not state its capacitance in PF"
  }
  foreach {corner scale} $::env(WIRE_CORNERS) {
    set scaled [file join $::env(PNR_DIR) routed_$corner.spef]
    set channel [open $scaled w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}

# ESTIMATES
# Given corners and scales (as WIRE_CORNERS), the wire estimates before routing take the same
# capacitance scaling and the technology LEF's via resistance, so that the tree and the repairs see
# the delays that routing will give. Given none, they stay nominal, and the post-route ECO repairs
# what the extracted wires show.
proc estimate_corner_wires {corners} {
  if {$corners eq ""} {
    return
  }
  set channel [open $::env(RC_FILE)]
  set lines [split [read $channel] \n]
  close $channel
  foreach {corner scale} $corners {
    set layers 0
    set wires 0
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
        incr layers
      } elseif {[regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind resistance capacitance]} {
        set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
        incr wires
      }
    }
    if {$layers == 0 || $wires != 2} {
      error "estimates: $::env(RC_FILE) gave $layers layers and $wires wire kinds"
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $corner
      }
    }
  }
}
