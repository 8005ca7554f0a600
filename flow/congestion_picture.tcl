source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set def_file $::env(OBJECTS_DIR)/5_1_grt.def
write_def $def_file
exec klayout -zz -r [file join [file dirname [info script]] congestion_map.py] \
  -rd def_file=$def_file -rd lefs=[join [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
  -rd markers=$::env(REPORTS_DIR)/congestion.rpt -rd output=$::env(REPORTS_DIR)/congestion.png \
  -rd size=1000 >@ stdout 2>@ stderr
