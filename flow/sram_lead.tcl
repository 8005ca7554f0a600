source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing.tcl]

load_design 4_cts.odb 4_cts.sdc
load_timing_modes
estimate_parasitics -placement
check_sram_leads [lindex $::env(CORNERS) 0]
