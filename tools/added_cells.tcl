foreach name {ADDED_DB ADDED_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ADDED_CELLS ERROR $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ADDED_DB)]} {
  puts "ADDED_CELLS ERROR no database $::env(ADDED_DB)"
  exit 1
}

read_db $::env(ADDED_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Pins where a net ends, past buffers, inverters and delay cells, as cell type and pin without the bit
proc end_pins {net depth} {
  set ends {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$depth < 16 && $output ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend ends {*}[end_pins $output [expr {$depth + 1}]]
    } else {
      regsub {\[\d+\]$} [[$load getMTerm] getName] {} pin
      lappend ends "$master/$pin"
    }
  }
  foreach port [$net getBTerms] {
    regsub {\[\d+\]$} [$port getName] {} name
    lappend ends "port/$name"
  }
  return $ends
}

# INSTANCES
# One line a cell: name, cell type, area and kind. Tie cells also name the
# pins that they hold, and hold and delay cells the pins that their paths
# end at. Fill and tap cells are only counted.
set dump [open $::env(ADDED_DUMP) w]
set fill 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr fill
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set held {}
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set held [end_pins [$iterm getNet] 0]
      }
    }
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          regsub {\[\d+\]$} [[$load getMTerm] getName] {} pin
          lappend held "[[[$load getInst] getMaster] getName]/$pin"
        }
      }
      foreach port [$net getBTerms] {
        lappend held "port/[$port getName]"
      }
    }
  }
  puts $dump [format "cell %s %s %.4f %s %s" [$inst getName] [$master getName] $area [$master getType] \
    [join [lsort -unique $held] ,]]
  incr cells
}
puts $dump "fill $fill"
puts $dump "end $cells"
close $dump
puts "ADDED_CELLS DONE $cells cells, $fill fill and tap cells"
