source [file join [file dirname [info script]] budget_design.tcl]

# Flat names hold brackets, which get_pins would read as a pattern.
proc find_point {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] >= 0} {
    set found [get_pins -quiet $pattern]
  } else {
    set found [get_ports -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "$name matches [llength $found] pins or ports"
  }
  return $found
}

# WORST PATH OF EACH CLASS
# A register's path is found through its output pin, since only ports and clock pins start one.
set report [file join $out paths.rpt]
set channel [open $report w]
close $channel
set channel [open [file join $out worst.tsv]]
set lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
  lassign [split $line "\t"] class slack start end
  set channel [open $report a]
  puts $channel "CLASS $class $slack"
  close $channel
  set from [expr {[string first / $start] >= 0 ? "-through" : "-from"}]
  report_checks -path_delay max $from [find_point $start] -to [find_point $end] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 >> $report

  # A macro read also gets its clock-to-DOUT arc, since with routed parasitics the timer reads the
  # table at the effective load of the net, below the total that the path report gives.
  if {[regexp {^(.*/)([AB])_DOUT\[\d+\]$} $start -> instance port]} {
    set channel [open $report a]
    puts $channel "DCALC $class"
    close $channel
    report_dcalc -from [find_point ${instance}${port}_CLK] -to [find_point $start] -max -digits 5 >> $report
  }
}
