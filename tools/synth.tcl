set out_dir [lindex $argv 0]
set top $::env(SYNTH_TOP)
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# LIBRARIES
# The slow corner's libraries as the sign-off reads them, standard cells
# first, because the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Latches and the plain clock gate have no scan form, and the bus holder
# serves no logic.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence
# and sign-off pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Synthesis ties the test enable of each inferred gate low and has no
# setting that ties it to test_mode.
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
# Modules stay as groups for the count by unit. Logic is still optimised
# across their borders, and the netlist is written flat. Bits of unpacked
# arrays are counted over the whole array (bank_beam[7]), as the sign-off's
# RTL reader names them. The equivalence reference must be written with the
# same names (gatesyn ref --names slang), because eqcheck pairs no array
# register across the two styles.
set_keep_hierarchy -all -across
# The revision byte of ID stays a box in a derivative level (REVISION TIES).
set boxes [expr {$::env(SYNTH_CORE) ne "" ? {-blackbox spa_revision} : {}}]
read_rtl -arrays bits -top $top {*}$boxes {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/${top}_stages
write_hints $out_dir/${top}_hints

# OUTPUTS
write_netlist -flat $out_dir/$top.v

# REVISION TIES
# Since release 2.1 a derivative level keeps the revision byte of ID as a box
# through synthesis, so that the read logic takes its bits as signals. Each
# bit then gets a tie cell of its own, of the value that the box holds, named
# after the box and the bit. The layout sets a spare tie of the other value
# beside each, so that metal and vias alone can change the revision.
proc tie_revision {netlist} {
  set file [open $netlist r]
  set text [read $file]
  close $file
  set pattern {\n  spa_revision #\(\.VALUE\(8'h([0-9a-f]{2})\)\) \\(\S+) +\(\n    \.value\(\{ ([^\}]+) \}\)\n  \);}
  if {[regexp -all $pattern $text] != 1} {
    error "the netlist holds [regexp -all $pattern $text] revision boxes, 1 expected"
  }
  regexp $pattern $text box value name nets
  set nets [lreverse [regexp -all -inline {[^\s,]+} $nets]]
  if {[llength $nets] != 8} {
    error "the revision box drives [llength $nets] nets, 8 expected"
  }
  set ties ""
  foreach net $nets bit {0 1 2 3 4 5 6 7} {
    if {[string index $net 0] eq "\\"} {
      append net " "
    }
    if {([scan $value %x] >> $bit) & 1} {
      append ties "\n  sg13g2_tiehi \\$name.tie_$bit  (\n    .L_HI($net)\n  );"
    } else {
      append ties "\n  sg13g2_tielo \\$name.tie_$bit  (\n    .L_LO($net)\n  );"
    }
  }
  set text [string map [list $box $ties] $text]
  set file [open $netlist w]
  puts -nonewline $file $text
  close $file
  puts "revision 0x$value: 8 tie cells in place of the box $name"
}
if {$::env(SYNTH_CORE) ne ""} {
  tie_revision $out_dir/$top.v
}
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt

# COUNT BY UNIT
# A unit is an instance in the top level of spa, below the core instance of
# a derivative. Cells of spa itself are listed under its name.
set units {}
set core_prefix $::env(SYNTH_CORE)
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {$core_prefix ne "" && [string first $core_prefix $name] == 0} {
    set name [string range $name [string length $core_prefix] end]
  }
  set cut [string first / $name]
  set unit [expr {$cut < 0 ? "spa" : [string range $name 0 [expr {$cut - 1}]]}]
  set kind [get_property $cell ref_name]
  if {$kind eq "spa_revision"} {
    continue
  }
  set registers [regexp {^sg13g2_s?df} $kind]
  set macros [get_property $cell is_macro]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0 0.0}
  }
  lassign [dict get $units $unit] count register_count macro_count area
  dict set units $unit [list [incr count] [incr register_count $registers] [incr macro_count $macros] \
    [expr {$area + [get_property $cell area]}]]
}

set rows {}
set total {0 0 0 0.0}
dict for {unit figures} $units {
  lappend rows [list $unit {*}$figures]
  set total [lmap sum $total figure $figures { expr {$sum + $figure} }]
}
set file [open $out_dir/unit_counts.txt w]
puts $file [format "%-32s %8s %10s %7s %12s" unit cells registers macros area_um2]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row unit count register_count macro_count area
  puts $file [format "%-32s %8d %10d %7d %12.1f" $unit $count $register_count $macro_count $area]
}
lassign $total count register_count macro_count area
puts $file [format "%-32s %8d %10d %7d %12.1f" total $count $register_count $macro_count $area]
close $file
