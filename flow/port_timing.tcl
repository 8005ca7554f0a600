# PORT TIMING
# Both sessions that are compared must read the same constraints.
proc port_slack {port path_delay} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "port_timing: no $path_delay path from $port"
  }
  set end [lindex $ends 0]
  return [list [get_name [get_property $end startpoint_clock]] [get_property $end slack]]
}

proc output_arrival {port clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_ports $port]
  set text [sta::redirect_string_end]
  set pattern "\\($clock \\^\\) r (\[-0-9.]+|---):(\[-0-9.]+|---) f (\[-0-9.]+|---):(\[-0-9.]+|---)"
  if {![regexp $pattern $text -> rise_min rise_max fall_min fall_max]} {
    error "port_timing: no arrival at $port after the rising edge of $clock in: $text"
  }
  return [list $rise_min $rise_max $fall_min $fall_max]
}

proc write_port_timing {file_name inputs outputs} {
  set out [open $file_name w]
  foreach port $inputs {
    lassign [port_slack $port max] clock setup
    lassign [port_slack $port min] hold_clock hold
    puts $out [format "setup_slack %s %s %.4f" $port $clock $setup]
    puts $out [format "hold_slack %s %s %.4f" $port $hold_clock $hold]
  }
  foreach item $outputs {
    lassign [split $item :] port clock
    set values [output_arrival $port $clock]
    foreach kind {rise_min rise_max fall_min fall_max} value $values {
      if {$value ne "---"} {
        puts $out [format "output_%s %s %s %.4f" $kind $port $clock $value]
      }
    }
  }
  close $out
}
