source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] timing.tcl]
load_timing_modes
