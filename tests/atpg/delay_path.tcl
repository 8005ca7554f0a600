foreach library $::env(DELAY_LIBS) {
  read_liberty $library
}
read_verilog $::env(DELAY_NETLIST)
link_design nacre_top
read_spef $::env(DELAY_SPEF)

# The SDF of the bench has the clock tree's own delays, so the clock is propagated here as well.
set clock_tree_built 1
read_sdc $::env(DELAY_SDC)

# The first path between registers through the pin, as slack, arrival, startpoint and endpoint. A path end must
# be read before the next search, which frees it.
proc register_path {pin delay count} {
  foreach path_end [find_timing_paths -through $pin -path_delay $delay -group_path_count $count \
                      -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {![get_property $start is_port] && ![get_property $end is_port]} {
      return [list [get_property $path_end slack] [get_property [lindex [get_property $path_end points] end] arrival] \
                [get_full_name $start] [get_full_name $end]]
    }
  }
  return {}
}

proc section {title} {
  set out [open $::env(DELAY_REPORT) a]
  puts $out "== $title"
  close $out
}

# SITES
set sites {}
set sites_file [open $::env(DELAY_SITES)]
while {[gets $sites_file line] >= 0} {
  set pins [get_pins -quiet [lindex $line 0]]
  if {[llength $pins] != 1} {
    puts "delay_path: site [lindex $line 0] is not a pin of the netlist"
    exit 1
  }
  lappend sites $line
}
close $sites_file

# WORST PATHS
# Each site's worst path with the mode's constraints, for the report.
set report $::env(DELAY_REPORT)
close [open $report w]
foreach site $sites {
  section "constrained [lindex $site 0]"
  report_checks -through [get_pins [lindex $site 0]] -path_delay max -format full_clock_expanded \
    -fields {input_pin} -digits 4 >> $report
}

# SPREAD OF EACH SITE
# A detecting pattern may carry the transition along any path through the site, so the site is judged by the
# slowest and the fastest path through it, without derate or uncertainty as the simulation sees them. The site
# whose fastest path has the least slack is taken.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup 0.0 [get_clocks clk]
set best_score ""
foreach site $sites {
  lassign $site pin pattern net fault
  set slowest [register_path [get_pins $pin] max 1]
  set fastest [register_path [get_pins $pin] min 50]
  if {$slowest eq "" || $fastest eq ""} {
    puts "site $pin pattern $pattern: no path between registers"
    continue
  }
  set spread [expr {[lindex $slowest 1] - [lindex $fastest 1]}]
  set score [expr {[lindex $slowest 0] + $spread}]
  puts [format "site %s pattern %s: slack %.4f ns, spread %.4f ns to the fastest path" $pin $pattern \
          [lindex $slowest 0] $spread]
  if {$best_score eq "" || $score < $best_score} {
    set best_score $score
    set best [list $pin $pattern $net $fault [lindex $fastest 2] [lindex $fastest 3]]
  }
}
if {$best_score eq ""} {
  puts "delay_path: no site has a path between registers"
  exit 1
}

# CHOSEN SITE
lassign $best pin pattern net fault fast_start fast_end
section "bare"
report_checks -through [get_pins $pin] -path_delay max -format full_clock_expanded -fields {input_pin} \
  -digits 4 >> $report
section "fastest"
report_checks -path_delay min -from [get_cells -of_objects [get_pins $fast_start]] -through [get_pins $pin] \
  -to [get_pins $fast_end] -format full_clock_expanded -fields {input_pin} -digits 4 >> $report

# The paths through the site end at registers whose clocks come at different times, and the worst path may end at
# an early one, such as an SRAM's. The latest required time of any endpoint between registers through the site is
# reported, so that the delay also makes the latest capture miss.
set latest ""
foreach path_end [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1000 \
                    -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set required [expr {[get_property $path_end slack] + \
                      [get_property [lindex [get_property $path_end points] end] arrival]}]
  if {$latest eq "" || $required > [lindex $latest 0]} {
    set latest [list $required [get_full_name $end]]
  }
}
if {$latest eq ""} {
  puts "delay_path: no endpoint between registers through $pin"
  exit 1
}
section "latest"
set out [open $report a]
puts $out [format "latest required %.4f ns at %s" {*}$latest]
close $out
section "chosen"
set out [open $report a]
puts $out "site $pin pattern $pattern net $net fault $fault"
close $out
puts "delay_path: site $pin, report in $report"
