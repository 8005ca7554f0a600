# PAD ORDER
# Rows run west to east on the north and south sides, south to north on the
# east and west sides.
set pad_rows {
  IO_WEST {
    vin_data_0 vin_data_1 vin_data_2 vin_data_3 vin_data_4 vin_data_5
    vin_data_6 vin_data_7 vin_pclk vin_data_8 vin_data_9 vin_data_10
    vin_data_11 vin_data_12 vin_data_13 vin_lval vin_fval
  }
  IO_EAST {
    vout_data_0 vout_data_1 vout_data_2 iovdd_e0 vout_data_3 vout_data_4
    vout_de vdd_e0 vout_clk vss_e0 iovss_e0 vout_data_5 vout_data_6
    iovdd_e1 vout_data_7 vout_lval vout_fval
  }
  IO_NORTH {
    iovss_n0 iovdd_n0 vdd_n0 vss_n0 scan_en test_mode iovss_n1 spi_sclk
    spi_cs_n spi_mosi spi_miso iovdd_n1 vdd_n1 vss_n1 iovss_n2 iovdd_n2
    iovss_n3
  }
  IO_SOUTH {
    iovdd_s0 iovss_s0 vdd_s0 vss_s0 iovdd_s1 iovss_s1 rst_n iovdd_s2 clk
    iovss_s2 stat_irq iovdd_s3 iovss_s3 vdd_s1 vss_s1 iovdd_s4 iovss_s4
  }
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set pad_length 180
set bond_pad_size 70
set seal_ring_offset 70
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bond_pad_size + $seal_ring_offset}]

# PADS
# Seventeen 80 um pads a side, spread at a whole-micron pitch so that I/O
# fillers close every gap. No two pads abut.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_width 80
set pad_count 17
set ring_offset [expr {$bond_pad_size + $seal_ring_offset + $pad_length}]
foreach {side_name side_length} [list width [$die dx] height [$die dy]] {
  set side_length [expr {$side_length / double($units) - 2 * $ring_offset}]
  set pitch [expr {int(($side_length - $pad_width) / ($pad_count - 1))}]
  dict set pad_pitch $side_name $pitch
  dict set pad_start $side_name [expr {$ring_offset + \
    int(($side_length - ($pad_count - 1) * $pitch - $pad_width) / 2)}]
  if {$pitch - $pad_width < 1} {
    error "pads.tcl: $pad_count pads do not fit a side of [format %.2f $side_length] um"
  }
}

proc pad_cell {block name} {
  foreach candidate [list "pad_$name.u_cell" "pad_$name/u_cell"] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "pads.tcl: no pad cell for $name"
}

foreach {row pads} $pad_rows {
  set side [expr {$row in {IO_NORTH IO_SOUTH} ? "width" : "height"}]
  if {[llength $pads] != $pad_count} {
    error "pads.tcl: $row lists [llength $pads] pads"
  }
  set index 0
  foreach pad $pads {
    set location [expr {[dict get $pad_start $side] + $index * [dict get $pad_pitch $side]}]
    place_pad -row $row -location $location [[pad_cell $block $pad] getName]
    incr index
  }
}

set placed_pads [llength [concat {*}[dict values $pad_rows]]]
set pad_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
    incr pad_cells
  }
}
if {$pad_cells != $placed_pads} {
  error "pads.tcl: the netlist holds $pad_cells pad cells and the ring places $placed_pads"
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]

remove_io_rows
