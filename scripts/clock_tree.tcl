source [file join [file dirname [info script]] open_layout.tcl]

open_layout

# SINKS
# Insertion is the late arrival of the rising edge at each register and macro clock pin.
set counts [dict create]
set latest [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macros" : "registers"}]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set key "[get_name $clock] $kind"
    dict incr counts $key
    if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
      dict set latest $key [list $arrival [get_full_name $pin]]
    }
  }
}
dict for {key count} $counts {
  lassign [dict get $latest $key] arrival pin
  puts [format "CLOCK_TREE SINKS %s %d %.4f %s" $key $count $arrival $pin]
}

# TREE PINS
# Every pin from each clock port through buffers, inverters and gates, up to
# and including the pins of registers and macros that it reaches.
set ends [dict create]
foreach cell [all_registers -cells] {
  dict set ends [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  set visited [dict create]
  set source [get_property $clock sources]
  set pending [get_pins -quiet -of_objects [get_nets -of_objects $source]]
  set worst 0.0
  set worst_pin [get_full_name $source]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    set instance [get_property $pin instance]
    if {[get_property $pin direction] ne "input" || [dict exists $ends [get_full_name $instance]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      lappend pending $output
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        lappend pending $load
      }
    }
  }
  puts [format "CLOCK_TREE PINS %s %d %.4f %s" [get_name $clock] [dict size $visited] $worst $worst_pin]
}
puts "CLOCK_TREE DONE"
