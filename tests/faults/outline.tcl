source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db [file join $::env(PNR_DIR) place.odb]

# DIE ONE ROW TALLER
# As a resynthesis would make it if the outline still came from the netlist.
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] \
  [expr {[$die yMax] + round(3.78 * [$block getDbUnitsPerMicron])}]
$block setDieArea $taller

write_def $::env(FAULT_DEF)
