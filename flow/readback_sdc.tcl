# CONSTRAINTS READ-BACK
# One mode's hand-off constraints are read as an integrator reads them, onto
# the physical netlist with the libraries and parasitics of one sign-off
# corner, and the worst slack of every kind of check is written.
foreach variable {TECH_LEF SC_LEF READBACK_CELL READBACK_CORNER READBACK_LIBERTY READBACK_NETLIST READBACK_SPEF
                  READBACK_SDC READBACK_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "readback_sdc: $variable is not set"
  }
}
set corner $::env(READBACK_CORNER)
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach path [list {*}$lefs {*}$::env(READBACK_LIBERTY) $::env(READBACK_NETLIST) $::env(READBACK_SPEF) \
                $::env(READBACK_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "readback_sdc: $path is missing or empty"
  }
}
file delete $::env(READBACK_REPORT)

# DESIGN
foreach lef $lefs {
  read_lef $lef
}
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_CELL)
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
# The timer skips a command whose objects it cannot find and reads on, so a
# warning while the file is read fails the read-back.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(READBACK_SDC)} message]
set text [sta::redirect_string_end]
if {$failed} {
  error "readback_sdc: $::env(READBACK_SDC) cannot be read: $message"
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
if {[llength $warnings]} {
  error "readback_sdc: reading $::env(READBACK_SDC) gave [llength $warnings] warnings: [join [lrange $warnings 0 4] {; }]"
}

set report [open $::env(READBACK_REPORT).part w]
puts $report "sdc [file tail $::env(READBACK_SDC)]"
puts $report "corner $corner"
puts $report "spef $::env(READBACK_SPEF)"
foreach clock [get_clocks *] {
  puts $report [format "clock %s %.4f" [get_name $clock] [get_property $clock period]]
}

# CHECKS
# Each timed end is sorted by its check: an end at a port is an output check,
# a latch's setup and hold count with the flops', and the rest keep the
# timer's name (recovery, removal).
set worst [dict create]
set counts [dict create]
foreach path_delay {max min} {
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set check [string map {"latch " "" " " _} [$end check_role]]
    if {[get_property $endpoint is_port]} {
      set check [expr {$path_delay eq "max" ? "output_setup" : "output_hold"}]
    }
    set slack [get_property $end slack]
    dict incr counts $check
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
    }
  }
}
if {![dict exists $counts setup] || ![dict exists $counts hold]} {
  close $report
  file delete $::env(READBACK_REPORT).part
  error "readback_sdc: $::env(READBACK_SDC) times no setup or no hold check at $corner: [dict keys $counts]"
}
foreach check [lsort [dict keys $worst]] {
  lassign [dict get $worst $check] slack from to
  puts $report [format "check %s ends %d worst %.6f from %s to %s" $check [dict get $counts $check] $slack $from $to]
}
close $report
file rename -force $::env(READBACK_REPORT).part $::env(READBACK_REPORT)
puts "readback_sdc: [file tail $::env(READBACK_SDC)] timed at $corner, [dict size $counts] kinds of check"
