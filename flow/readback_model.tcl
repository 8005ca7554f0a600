# MODEL READ-BACK
# The abstract and one timing model are read as an integrator reads them: a
# small top instantiates the block, the hand-off constraints time its pins,
# and the port figures are written for comparison with the flat design.
foreach variable {TECH_LEF READBACK_CELL READBACK_LEF READBACK_LIBERTY READBACK_SDC READBACK_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "readback_model: $variable is not set"
  }
}
foreach path [list $::env(TECH_LEF) $::env(READBACK_LEF) $::env(READBACK_LIBERTY) $::env(READBACK_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "readback_model: $path is missing or empty"
  }
}
set cell $::env(READBACK_CELL)
set report [open $::env(READBACK_REPORT) w]

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "readback_model: $::env(READBACK_LEF) has no macro $cell"
}
if {[$master getType] ne "BLOCK"} {
  error "readback_model: macro $cell is of class [$master getType], not BLOCK"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getMPins]] == 0} {
    error "readback_model: LEF pin [$term getName] of $cell has no shape"
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
puts $report [format "lef %s: class BLOCK, %.3f x %.3f um, %d signal pins" $cell \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $lef_pins]]

# TIMING MODEL
read_liberty $::env(READBACK_LIBERTY)
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $lib_cells] != 1} {
  error "readback_model: $::env(READBACK_LIBERTY) has [llength $lib_cells] cells named $cell, not one"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cells] {
  lappend lib_pins [get_name $pin]
}
set missing [lmap pin [dict keys $lef_pins] {if {$pin in $lib_pins} continue; set pin}]
set extra [lmap pin $lib_pins {if {[dict exists $lef_pins $pin]} continue; set pin}]
if {[llength $missing] || [llength $extra]} {
  error "readback_model: pins only in the LEF: $missing; pins only in the Liberty: $extra"
}
puts $report "liberty [get_name $lib_cells]: [llength $lib_pins] pins, the LEF's"

# SMALL TOP
# Bus bits are joined again into the buses of the block's own ports.
set buses [dict create]
foreach pin [dict keys $lef_pins] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $pin {}
  }
}
set ports {}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [dict get $lef_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range ""
  if {[llength $bits]} {
    set bits [lsort -integer $bits]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend ports $base
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set top ${cell}_board
set top_file [file rootname $::env(READBACK_REPORT)].top.v
set out [open $top_file w]
puts $out "module $top ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  $cell u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design $top

# CONSTRAINTS
# Commands that name the block's own cells and pins have nothing to act on.
set in [open $::env(READBACK_SDC)]
set text [string map {"\\\n" " "} [read $in]]
close $in
set sdc_file [file rootname $::env(READBACK_REPORT)].sdc
set out [open $sdc_file w]
foreach line [split $text \n] {
  if {![regexp {get_pins|get_cells|current_design} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $sdc_file

# CHECKS
foreach path_delay {max min} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "readback_model: no $path_delay path through $cell"
  }
  set end [lindex $ends 0]
  puts $report [format "worst %s slack %.3f ns, %s to %s" $path_delay [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 1 -digits 3
puts $report [sta::redirect_string_end]
close $report

if {[info exists ::env(PORT_TIMING_FILE)]} {
  source [file join [file dirname [info script]] port_timing.tcl]
  write_port_timing $::env(PORT_TIMING_FILE) $::env(PORT_INPUTS) $::env(PORT_OUTPUTS)
}
puts "readback_model: $cell from $::env(READBACK_LEF) and $::env(READBACK_LIBERTY) read and timed"
