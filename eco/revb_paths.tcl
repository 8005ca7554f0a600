source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DB) 6_final.sdc
source $::env(NACRE_FLOW_DIR)/timing.tcl
load_timing_modes
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# PATH CLASSES
# Worst slack through the points that revision B joins, in each scene: setup (max) and hold (min). A point is a
# pin; the figures of release 1.4's database give each new path its budget, those of revision B's what it used.
set points {
  write_decode   max {-through u_core.u_spi.access_valid$_DFF_PP0_/Q}
  read_back_0    max {-to u_core.u_spi.read_data[0]$_DFF_P_/D}
  read_back_1    max {-to u_core.u_spi.read_data[1]$_DFF_P_/D}
  read_back_2    max {-to u_core.u_spi.read_data[2]$_DFF_P_/D}
  read_back_3    max {-to u_core.u_spi.read_data[3]$_DFF_P_/D}
  pixel_0        max {-to u_core.u_vout.vout_data[0]$_DFF_PP0_/D}
  pixel_1        max {-to u_core.u_vout.vout_data[1]$_DFF_PP0_/D}
  pixel_2        max {-to u_core.u_vout.vout_data[2]$_DFF_PP0_/D}
  pixel_3        max {-to u_core.u_vout.vout_data[3]$_DFF_PP0_/D}
  pixel_4        max {-to u_core.u_vout.vout_data[4]$_DFF_PP0_/D}
  pixel_5        max {-to u_core.u_vout.vout_data[5]$_DFF_PP0_/D}
  pixel_6        max {-to u_core.u_vout.vout_data[6]$_DFF_PP0_/D}
  pixel_7        max {-to u_core.u_vout.vout_data[7]$_DFF_PP0_/D}
  phase_reset    max {-to u_core.u_vout.phase[0]$_DFF_PP0_/RESET_B}
  phase_scan_en  max {-to u_core.u_vout.phase[0]$_DFF_PP0_/SCE}
  phase_link     min {-to u_core.u_vout.phase[0]$_DFF_PP0_/SCD}
  phase_out      max {-from u_core.u_vout.phase[0]$_DFF_PP0_/CLK}
  phase_out_hold min {-from u_core.u_vout.phase[0]$_DFF_PP0_/CLK}
}
if {[get_cells -quiet spare_8_flop_a] ne ""} {
  lappend points \
    polarity_data    max {-to spare_8_flop_a/D} \
    polarity_reset   max {-to spare_8_flop_a/RESET_B} \
    polarity_scan_en max {-to spare_8_flop_a/SCE} \
    polarity_link    min {-to spare_8_flop_a/SCD} \
    polarity_hold    min {-to spare_8_flop_a/D} \
    polarity_out     max {-from spare_8_flop_a/CLK} \
    polarity_out_hold min {-from spare_8_flop_a/CLK}
}

set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-18s %-5s %s" point delay [join [lmap scene [timing_scenes] {format %13s $scene}] ""]]
foreach {name delay selection} $points {
  set row [format "%-18s %-5s" $name $delay]
  foreach scene [timing_scenes] {
    set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$selection -group_path_count 1]
    if {[llength $paths] == 0} {
      append row [format %13s -]
    } else {
      append row [format %13.3f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $out $row
}

# CLOCK LEAF
# Slew at the phase counter's leaf pins, the latest at the slow corner and the earliest at the fast one.
foreach pin [get_pins {u_core.u_vout.phase[0]$_DFF_PP0_/CLK spare_8_flop_a/CLK}] {
  puts $out [format "%-18s slew_max %.3f slew_min %.3f" [get_full_name $pin] [get_property $pin slew_max] \
    [get_property $pin slew_min]]
}
close $out
