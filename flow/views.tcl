# HAND-OFF VIEWS
# A session with one corner writes that corner's parasitics and timing model.
# The session without VIEW_CORNER writes the abstract, both netlists, every
# grade's constraints and the pad list.
source $::env(SCRIPTS_DIR)/load.tcl

# A driving cell in the constraints names one corner's library, and the timing
# model would carry that corner's input slews into every other corner.
set sdc_file [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^\s*set_driving_cell\M.*$} $sdc_text line]} {
  error "views: 6_final.sdc sets a driving cell ($line); models need constraints without it"
}

load_design 6_final.odb 6_final.sdc

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# CORNER VIEWS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  if {$::env(CORNERS) ne $corner} {
    error "views: the session holds corners $::env(CORNERS), not $corner alone"
  }

  # The platform's estimate leaves a tenth of the kit's resistance on every
  # cut layer, so the technology LEF's values are put back before extraction.
  set lef_file [open $::env(TECH_LEF)]
  set lef_text [read $lef_file]
  close $lef_file
  foreach {-> layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\M} $lef_text] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The corner's RC scales the capacitance unit of the nominal extraction.
  set spef $views/$name.$corner.spef
  write_spef $spef.nominal
  set scale $::env(RCX_CAP_SCALE_[string toupper $corner])
  set in [open $spef.nominal]
  set out [open $spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> unit unit_name]} {
      puts $out "*C_UNIT [expr {$unit * $scale}] $unit_name"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "views: $spef.nominal has no *C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
  file delete $spef.nominal

  read_spef $spef
  write_timing_model -corner $corner -library_name ${name}_$corner $views/$name.$corner.lib
  exit
}

# ABSTRACT AND NETLISTS
write_abstract_lef -bloat_occupied_layers $views/$name.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
write_verilog $views/$name.physical.v

# CONSTRAINTS
# Every grade is written in every mode, whichever grade the layout was closed
# at. A grade with a folder of its own under constraints/ adds the folder's
# name to the file's (nacre_top.grade135.func.sdc). The first read_sdc -mode
# replaces the session's mode, and each later one adds a mode.
set ::clock_tree_built 1
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set grades [list $constraints {*}[lsort [glob -nocomplain -type d $constraints/*]]]
foreach folder $grades {
  set grade [expr {$folder eq $constraints ? "" : "[file tail $folder]."}]
  foreach mode $::env(TIMING_MODES) {
    if {![file isfile $folder/$mode.sdc]} {
      error "views: grade folder $folder has no $mode.sdc"
    }
    read_sdc -mode $grade$mode $folder/$mode.sdc
    set_mode $grade$mode
    write_sdc -no_timestamp $views/$name.$grade$mode.sdc
  }
}

# PAD LIST
set ::env(PAD_LIST_FILE) $views/$name.pads.txt
source [file join [file dirname [info script]] pad_list.tcl]
