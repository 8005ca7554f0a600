# ARGUMENTS
# Keys of file lists may repeat; their values add up.
set settings [dict create -lib {} -dont_use {} -rtl {} -clock_gate {} -stat {}]
foreach {key value} $argv {
  if {$key in {-lib -dont_use -rtl}} {
    dict lappend settings $key {*}$value
  } else {
    dict set settings $key $value
  }
}
foreach key {-top -out -sdc -lef -threads} {
  if {![dict exists $settings $key]} {
    error "synth.tcl: missing $key"
  }
}

# LIBRARIES
set_thread_count [dict get $settings -threads]
foreach lib [dict get $settings -lib] {
  read_liberty $lib
}
read_lef -tech [dict get $settings -lef]
set_dont_use [dict get $settings -dont_use]

# REGISTERS
# Registers keep their source names, and constant or equal ones stay, so that
# the sign-off RTL check can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
if {[dict get $settings -clock_gate] ne ""} {
  set_clock_gating -cells [dict get $settings -clock_gate]
}

# DESIGN
read_rtl -top [dict get $settings -top] -ignore_assertions [dict get $settings -rtl]
link_design [dict get $settings -top]
read_sdc [dict get $settings -sdc]

synthesize
report_results
if {[dict get $settings -stat] ne ""} {
  set report [open [dict get $settings -stat] w]
  puts $report [report_cell_usage]
  close $report
}
write_netlist [dict get $settings -out]
