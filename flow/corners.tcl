source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wires.tcl]

# From the clock tree on, each stage times the slow corner and the fast one together. The slow
# libraries serve hold too, because hold into the macros binds there.
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Worst and total negative slack by corner, in ns, to stdout and a file.
proc report_corner_slacks {file_name} {
  set report [open $file_name w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%-4s %-5s wns %8.3f ns  tns %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
      puts $line
      puts $report $line
    }
  }
  close $report
}
