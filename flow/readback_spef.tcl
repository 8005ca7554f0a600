# PARASITICS READ-BACK
# One corner's parasitics are read onto the final netlist with that corner's
# libraries. Every driver must be annotated, and the flat design's port
# figures at the corner are written for comparison with its timing model.
foreach variable {TECH_LEF SC_LEF READBACK_CELL READBACK_CORNER READBACK_NETLIST READBACK_SPEF READBACK_SDC
                  READBACK_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "readback_spef: $variable is not set"
  }
}
set corner $::env(READBACK_CORNER)
set libraries_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_variable)]} {
  error "readback_spef: $libraries_variable is not set"
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach path [list {*}$lefs {*}$::env($libraries_variable) $::env(READBACK_NETLIST) $::env(READBACK_SPEF) \
                $::env(READBACK_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "readback_spef: $path is missing or empty"
  }
}

# DESIGN
foreach lef $lefs {
  read_lef $lef
}
foreach library $::env($libraries_variable) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_CELL)
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers\.} $text -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers\.} $text -> partial]} {
  error "readback_spef: cannot read the annotation report: $text"
}

# A driver whose net has no other pin has no wire, so extraction writes
# nothing for it and nothing is timed through it.
set unloaded {}
set failed {}
set listed 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "readback_spef: cannot find the unannotated driver $name"
  }
  # A spare cell's output is on no net at all, which the timer gives as NULL.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || \
    [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    lappend unloaded $name
  } else {
    lappend failed $name
  }
}
if {$listed != $unannotated + $partial} {
  error "readback_spef: the report counts [expr {$unannotated + $partial}] drivers but lists $listed"
}
set nets [llength [get_nets -hierarchical *]]
set report [open $::env(READBACK_REPORT) w]
puts $report "corner $corner: [file tail $::env(READBACK_SPEF)] on [file tail $::env(READBACK_NETLIST)], $nets nets"
puts $report "unannotated drivers $unannotated, partially unannotated $partial"
puts $report "drivers without load or wire: [llength $unloaded] [join $unloaded { }]"
puts $report "unannotated drivers with loads: [llength $failed] [join $failed { }]"
if {[llength $failed]} {
  close $report
  error "readback_spef: [llength $failed] drivers with loads have no parasitics in $::env(READBACK_SPEF): [lrange $failed 0 9]"
}

# FLAT TIMING
foreach path_delay {max min} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "readback_spef: no $path_delay path"
  }
  set end [lindex $ends 0]
  puts $report [format "worst %s slack %.3f ns, %s to %s" $path_delay [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report

if {[info exists ::env(PORT_TIMING_FILE)]} {
  source [file join [file dirname [info script]] port_timing.tcl]
  write_port_timing $::env(PORT_TIMING_FILE) $::env(PORT_INPUTS) $::env(PORT_OUTPUTS)
}
puts "readback_spef: $::env(READBACK_SPEF) annotates every driver with loads"
