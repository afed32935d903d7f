foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# WORST SLACK
puts "TIMING SLACK [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]"

# PORT PATHS
# Setup at every input and the output check at every output, each against its worst path.
if {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS)} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts "TIMING PORT $name none"
      continue
    }
    set end [lindex $ends 0]
    puts "TIMING PORT $name [ns [$end slack]]"
  }
}
# CLOCK ARRIVALS
# Earliest and latest rising edge at the clock pins of registers and macros, with the derates and
# without them, and at each clock port its slew and the earliest edge on the pins that it drives.
# The port driver's delay shows only on those pins.
proc clock_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $found $name]} {
        dict set found $name [list $early $late]
      }
      lassign [dict get $found $name] earliest latest
      dict set found $name [list [expr {min($earliest, $early)}] [expr {max($latest, $late)}]]
    }
  }
  return $found
}

set derated [clock_arrivals]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [clock_arrivals]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $nominal $name]} {
    continue
  }
  set port [lindex [get_property $clock sources] 0]
  # OpenSTA finds a port's net by its name, not through the port.
  set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  set at_loads [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_max_rise}]]
  puts [format "TIMING ARRIVAL %s %.4f %.4f %.4f %.4f %.4f %.4f" $name {*}[dict get $derated $name] \
    {*}[dict get $nominal $name] $at_loads [get_property $port slew_max]]
}

puts "TIMING DONE"
