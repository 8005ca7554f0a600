# HAND-OFF VIEWS
# A session with one corner writes that corner's parasitics and timing model.
# The session without VIEW_CORNER writes the abstract, netlist, constraints
# and pad list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] timing.tcl]

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  if {$::env(CORNERS) ne $corner} {
    error "views: the session holds corners $::env(CORNERS), not $corner alone"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  write_spef $views/$name.$corner.spef
  read_spef $views/$name.$corner.spef
  write_timing_model -corner $corner -library_name ${name}_$corner $views/$name.$corner.lib
  exit
}

write_abstract_lef -bloat_occupied_layers $views/$name.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
load_timing_modes
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  write_sdc -no_timestamp $views/$name.$mode.sdc
}
set ::env(PAD_LIST_FILE) $views/$name.pads.txt
source [file join [file dirname [info script]] pad_list.tcl]
