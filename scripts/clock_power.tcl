source [file join [file dirname [info script]] open_layout.tcl]

# INPUTS
foreach name {CHECK_DEF CHECK_SDC POWER_VCD} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "CLOCK_POWER ERROR no file named by $name"
    exit 1
  }
}
foreach name {POWER_SCOPE POWER_FROM POWER_TO CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK_POWER ERROR $name is not set"
    exit 1
  }
}

open_layout

# ACTIVITY AND PARASITICS
# The same steps as the own power check, so that both give the same clock group.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file isfile $::env(POWER_SPEF)]} {
    puts "CLOCK_POWER ERROR no parasitics file $::env(POWER_SPEF)"
    exit 1
  }
  read_spef $::env(POWER_SPEF)
  puts "parasitics: read from $::env(POWER_SPEF)"
}
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM) -end_time $::env(POWER_TO) \
  $::env(POWER_VCD)
report_activity_annotation > [file join $::env(CHECK_WORK) annotation.txt]
report_power -format json -digits 5 > [file join $::env(CHECK_WORK) groups.json]

proc output_pin {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

proc wire_microns {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

# Toggles per ns at a pin, from the dump
proc toggle_rate {pin} {
  set activity [get_property $pin activity]
  return [lindex $activity 0]
}

# TREE WALK
# From each clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros. A cell sits one level below its driver
# and belongs to the nearest clock gate above it, itself included for a gate.
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  set pending [list [list [get_nets -of_objects $port] 0 none [get_full_name $port]]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net level gate driver
    set sinks 0
    set others 0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {[get_property $inst is_clock_gate] && [get_property [get_property $pin liberty_port] name] ne "CLK"} {
        incr others
      } elseif {[get_property $inst is_clock_gate] || [get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        if {[info exists seen($name)]} {
          continue
        }
        set seen($name) 1
        set below [expr {[get_property $inst is_clock_gate] ? $name : $gate}]
        set output [output_pin $inst]
        set out_net [get_nets -of_objects $output]
        lassign [sta::instance_power $inst] internal switching leakage total
        puts [format "CLOCK_POWER CELL %s %s %s %d %s %s %.6e %.6e %.6e %.6e %.6f %.6f" $name \
          [get_property $inst ref_name] [get_name $clock] [expr {$level + 1}] $below $driver \
          $internal $switching $leakage $total [toggle_rate $pin] [toggle_rate $output]]
        puts [format "CLOCK_POWER NET %s %s %.3f %.6f %.6f %d" [get_full_name $out_net] $name \
          [wire_microns $out_net] [get_property $out_net wire_capacitance] \
          [get_property $out_net pin_capacitance] \
          [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]]
        lappend pending [list $out_net [expr {$level + 1}] $below $name]
      } elseif {[get_property $pin is_register_clock] || [get_property $inst is_macro] || [get_property $inst is_memory]} {
        incr sinks
      } else {
        incr others
      }
    }
    puts "CLOCK_POWER LOADS $driver $sinks $others"
  }
}
puts "CLOCK_POWER DONE"
