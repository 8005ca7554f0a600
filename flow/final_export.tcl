source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# FILL KEEP-OUT
# Routing obstructions below TopMetal1 mark where no fill may go either.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(FILL_KEEPOUT_FILE) w]
set boxes 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    continue
  }
  set box [$obstruction getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
    [expr {[$box yMax] / double($units)}]]
  incr boxes
}
close $out
if {$boxes == 0} {
  error "final_export: no routing obstruction below TopMetal1, so the keep-out is unknown"
}
puts "final_export: $boxes keep-out boxes written to $::env(FILL_KEEPOUT_FILE)"

# PICTURE AND DATABASE
exec env QT_QPA_PLATFORM=offscreen OPEN_DEF=$::env(RESULTS_DIR)/6_final.def \
  PICTURE_FILE=$::env(REPORTS_DIR)/layout.png DB_FILE=$::env(RESULTS_DIR)/final.odb \
  $::env(OPENROAD_OPEN_EXE) -no_init -exit [file join [file dirname [info script]] open_def.tcl] \
  >@ stdout 2>@ stderr
