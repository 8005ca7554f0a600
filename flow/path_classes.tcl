# Worst slack and failing endpoints by path class, for one mode and corner of a
# routed layout with its extracted parasitics.
#   CLASS_DB, CLASS_SPEF, CLASS_SDC, CLASS_LIBS, CLASS_DELAY (max or min),
#   CLASS_REPORT, CLASS_SLACK (ends up to this slack are read)
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(CLASS_DB)]} {
  read_db $::env(CLASS_DB)
} else {
  foreach lef $::env(CLASS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLASS_DB)
}
if {$::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# CLASSES
# The first rule that matches a path names its class.
proc path_class {start end launch capture} {
  set start_cell [lindex [split $start /] 0]
  set end_cell [lindex [split $end /] 0]
  if {$start eq "rst_n"} {
    return "reset rst_n"
  }
  if {$end eq "stat_irq"} {
    return "stat_irq"
  }
  if {[string match vin_* $start]} {
    return "video in"
  }
  if {[string match vout_* $end]} {
    return "video out"
  }
  if {[string match spi_* $start] || [string match spi_* $end]} {
    return "SPI port"
  }
  if {[regexp {^(test_mode|scan_en|scan_in)} $start] || [string match scan_out* $end]} {
    return "test port"
  }
  if {$launch ne $capture} {
    return "crossing $launch to $capture"
  }
  if {[regexp {^u_core\.(u_[a-z0-9]+)\.u_macro$} $start_cell -> unit]} {
    return "SRAM read $unit"
  }
  if {[regexp {^u_core\.(u_[a-z0-9]+)\.u_macro$} $end_cell -> unit]} {
    return "SRAM input $unit"
  }
  if {[string match scan_lockup* $start_cell] || [string match */SCD $end]} {
    return "scan path"
  }
  if {[string match u_core.u_window.g_lane* $end_cell] && [string match u_core.u_window.phase* $start_cell]} {
    return "lane: window phase"
  }
  if {[regexp {^u_core\.(u_[a-z0-9]+)\.} $end_cell -> unit]} {
    return "logic into $unit"
  }
  return "other"
}

set ends [find_timing_paths -path_delay $::env(CLASS_DELAY) -slack_max $::env(CLASS_SLACK) \
  -group_path_count 1000000 -endpoint_path_count 1]
set classes [dict create]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch "-"
  set capture "-"
  catch {set launch [get_name [get_property $end startpoint_clock]]}
  catch {set capture [get_name [get_property $end endpoint_clock]]}
  set slack [get_property $end slack]
  set class [path_class $start $finish $launch $capture]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 0 $start $finish]
  }
  lassign [dict get $classes $class] worst count failing worst_start worst_end
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $finish
  }
  dict set classes $class [list $worst $count $failing $worst_start $worst_end]
}

set out [open $::env(CLASS_REPORT) w]
puts $out [format "%-34s %9s %6s %6s  %s" class worst_ns ends fail "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst count failing worst_start worst_end
  puts $out [format "%-34s %9.3f %6d %6d  %s -> %s" $class $worst $count $failing $worst_start $worst_end]
}
close $out
puts "path_classes: [llength $ends] ends up to $::env(CLASS_SLACK) ns in [dict size $classes] classes"
