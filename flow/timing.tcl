# TIMING MODES
# Once the tree is built, each mode's constraints are read with
# clock_tree_built set and timed at every corner. The corner scenes of the
# session carry the first mode, and the others get scenes of their own.
proc load_timing_modes {} {
  set ::clock_tree_built 1
  foreach mode $::env(TIMING_MODES) {
    read_sdc -mode $mode [file join $::env(MODE_SDC_DIR) $mode.sdc]
  }
  foreach mode [lrange $::env(TIMING_MODES) 1 end] {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
}

proc timing_scenes {} {
  set scenes {}
  foreach scene [sta::scenes] {
    lappend scenes [sta::Scene_name $scene]
  }
  return $scenes
}

# Late arrival of the rising clock edge at a clock pin.
proc clock_pin_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

# Mean late arrival of the rising edge at the register clock pins of one clock.
proc register_mean_latency {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [clock_pin_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "timing: no register clock pin of $clock has an arrival at $scene"
  }
  return [expr {$sum / $count}]
}

# SRAM CLOCK LEAD
# Every SRAM clock pin must come at least SRAM_CLOCK_LEAD_MIN ahead of the
# mean register latency of clk, or the read paths cannot close.
proc check_sram_leads {scene} {
  set mean [register_mean_latency clk $scene]
  set pins [get_pins -hierarchical */A_CLK]
  if {[llength $pins] == 0} {
    error "sram_lead: no SRAM clock pin found"
  }
  set short {}
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin $scene]
    if {$arrival eq ""} {
      lappend short "[get_full_name $pin] (no clock arrival)"
      continue
    }
    set lead [expr {$mean - $arrival}]
    puts [format "sram_lead: %-32s latency %.3f ns, lead %.3f ns over the register mean %.3f ns" \
      [get_full_name $pin] $arrival $lead $mean]
    if {$lead < $::env(SRAM_CLOCK_LEAD_MIN)} {
      lappend short [format "%s (%.3f ns)" [get_full_name $pin] $lead]
    }
  }
  if {[llength $short] > 0} {
    error "sram_lead: [llength $short] SRAM clock leads under $::env(SRAM_CLOCK_LEAD_MIN) ns: [join $short {, }]"
  }
  puts "sram_lead: [llength $pins] SRAM clock leads of $::env(SRAM_CLOCK_LEAD_MIN) ns or more at $scene"
}

# Worst slack, total negative slack and failing ends of one scene.
proc scene_slack {scene path_delay} {
  set ends [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set ends [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 \
      -sort_by_slack]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $worst $total [llength [lsort -unique [lmap end $ends {
    if {[get_property $end slack] >= 0} continue
    get_full_name [get_property $end endpoint]
  }]]]]
}

proc report_timing_summary {title} {
  set lines [list "$title" [format "%-12s %9s %10s %6s %9s %10s %6s" scene setup_ns setup_tns fails \
    hold_ns hold_tns fails]]
  foreach scene [timing_scenes] {
    lassign [scene_slack $scene max] setup setup_total setup_fails
    lassign [scene_slack $scene min] hold hold_total hold_fails
    lappend lines [format "%-12s %9s %10.3f %6d %9s %10.3f %6d" $scene \
      [expr {$setup eq "" ? "-" : [format %.3f $setup]}] $setup_total $setup_fails \
      [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_total $hold_fails]
  }
  set text [join $lines \n]
  puts $text
  return $text
}

# CLOCK TREE FIGURES
# Latency and spread of the register clock pins per clock and scene, the
# lead of each SRAM clock pin over the mean of its clock, and the spread of
# the registers that ports reach.
proc report_clock_figures {file_name} {
  set out [open $file_name w]
  set scenes [timing_scenes]
  foreach scene $scenes {
    set by_clock [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set arrival [clock_pin_arrival $pin $scene]
      if {$arrival ne ""} {
        dict lappend by_clock [get_name [lindex $clocks 0]] $arrival
      }
    }
    set means [dict create]
    dict for {clock values} $by_clock {
      set sorted [lsort -real $values]
      set sum 0.0
      foreach value $sorted {
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $sorted]}]
      dict set means $clock $mean
      puts $out [format "%-11s clock %-9s registers %5d latency min %.3f mean %.3f max %.3f spread %.3f" \
        $scene $clock [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
      set arrival [clock_pin_arrival $pin $scene]
      if {$arrival eq "" || ![dict exists $means clk]} {
        puts $out [format "%-11s SRAM %-28s no clock arrival" $scene [get_full_name $pin]]
        continue
      }
      puts $out [format "%-11s SRAM %-28s latency %.3f lead %.3f" $scene [get_full_name $pin] \
        $arrival [expr {[dict get $means clk] - $arrival}]]
    }
    report_port_registers $out $scene
  }
  close $out
}

proc report_port_registers {out scene} {
  set by_clock [dict create]
  foreach port [get_ports *] {
    if {[get_property $port is_clock]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -scenes $scene -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap end $ends {get_property $end endpoint}]
    } else {
      set ends [find_timing_paths -to $port -scenes $scene -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap end $ends {get_property $end startpoint}]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_property $pin instance]
      foreach clock_pin [get_pins -quiet -of_objects $inst] {
        if {![get_property $clock_pin is_register_clock]} {
          continue
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] == 0} {
          continue
        }
        dict set by_clock [get_name [lindex $clocks 0]] [get_full_name $clock_pin] \
          [clock_pin_arrival $clock_pin $scene]
      }
    }
  }
  dict for {clock pins} $by_clock {
    set values [lmap {pin arrival} $pins {if {$arrival eq ""} continue; set arrival}]
    if {[llength $values] == 0} {
      continue
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin arrival} $pins {
      if {$arrival ne "" && abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin $pin
      }
    }
    puts $out [format "%-11s port registers of %-9s %5d mean %.3f farthest %.3f (%s)" $scene $clock \
      [llength $values] $mean $worst $worst_pin]
  }
}
