# SRAM BANK
# LB0-LB7 stand in two columns above the keep-out, each of two facing pairs:
# the lower SRAM mirrored with its pins up, the upper one unmirrored with its
# pins down. HIST and LUT face each other in the southeast corner.
set channel 160.0
set back_to_back 20.0
set column_gap 200.0
set keepout_gap 20.0
set pin_edge_clearance 4.0
set halo 2.0
set channel_density 30

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($units)}]
set core_y [expr {[$core yMin] / double($units)}]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($units)}]
set row_height [expr {[[$row getSite] getHeight] / double($units)}]

# Macros by query: each SRAM's place in the bank follows from the wrapper
# instance that holds it.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {(?:^|[./])u_(lb[0-7]|hist|lut)[./]u_macro$} [$inst getName] -> role]} {
    error "macros.tcl: block [$inst getName] is no SRAM of the bank"
  }
  dict set srams $role $inst
}
foreach role {lb0 lb1 lb2 lb3 lb4 lb5 lb6 lb7 hist lut} {
  if {![dict exists $srams $role]} {
    error "macros.tcl: no SRAM for $role"
  }
}
if {[dict size $srams] != 10} {
  error "macros.tcl: [dict size $srams] SRAMs, 10 expected"
}
set master [[dict get $srams lb0] getMaster]
set sram_width [expr {[$master getWidth] / double($units)}]
set sram_height [expr {[$master getHeight] / double($units)}]

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Offsets from the core origin, on the site and row grid.
set bank_y [snap [expr {$core_height / 5 + $keepout_gap}] $row_height]
set east_x [snap [expr {$sram_width + $column_gap}] $site_width]
set upper_offset [snap [expr {$sram_height + $channel}] $row_height]
set pair_offset [snap [expr {$upper_offset + $sram_height + $back_to_back}] $row_height]
set corner_x [expr {floor(($core_width - $sram_width) / $site_width) * $site_width}]

# role: x y orientation
set plan [dict create \
  lb0 [list 0 $bank_y MX] \
  lb1 [list 0 [expr {$bank_y + $upper_offset}] R0] \
  lb2 [list 0 [expr {$bank_y + $pair_offset}] MX] \
  lb3 [list 0 [expr {$bank_y + $pair_offset + $upper_offset}] R0] \
  lb4 [list $east_x $bank_y MX] \
  lb5 [list $east_x [expr {$bank_y + $upper_offset}] R0] \
  lb6 [list $east_x [expr {$bank_y + $pair_offset}] MX] \
  lb7 [list $east_x [expr {$bank_y + $pair_offset + $upper_offset}] R0] \
  hist [list $corner_x 0 MX] \
  lut [list $corner_x $upper_offset R0]]

set top [expr {$bank_y + $pair_offset + $upper_offset + $sram_height}]
if {$top > $core_height} {
  error "macros.tcl: the bank reaches [format %.2f $top] um, above the core"
}

dict for {role spot} $plan {
  lassign $spot x y orient
  set inst [dict get $srams $role]
  set x [format %.3f [expr {$core_x + $x}]]
  set y [format %.3f [expr {$core_y + $y}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macros.tcl: [string toupper $role] [$inst getName] at $x $y $orient"
}

# BLOCKAGES
proc blockage {block units x1 y1 x2 y2 {density 0}} {
  set box [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  if {$density > 0} {
    $box setMaxDensity $density
  }
}

# A halo round each SRAM, deeper at its pin edge, so that cells leave the
# router room to reach the pins.
dict for {role inst} $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($units)}]
  set y1 [expr {[$box yMin] / double($units)}]
  set x2 [expr {[$box xMax] / double($units)}]
  set y2 [expr {[$box yMax] / double($units)}]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_edge_clearance : $halo}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin_edge_clearance : $halo}]
  blockage $block $units [expr {$x1 - $halo}] [expr {$y1 - $below}] [expr {$x2 + $halo}] [expr {$y2 + $above}]
}

# The channels between facing SRAMs hold their pin-edge registers and carry
# their nets out. A density limit keeps other logic from filling them, and
# the gaps between back-to-back SRAMs stay empty.
foreach {lower upper} {lb0 lb1 lb2 lb3 lb4 lb5 lb6 lb7 hist lut} {
  set low_box [[dict get $srams $lower] getBBox]
  set high_box [[dict get $srams $upper] getBBox]
  blockage $block $units [expr {[$low_box xMin] / double($units)}] \
    [expr {[$low_box yMax] / double($units) + $pin_edge_clearance}] \
    [expr {[$low_box xMax] / double($units)}] \
    [expr {[$high_box yMin] / double($units) - $pin_edge_clearance}] $channel_density
}
foreach {lower upper} {lb1 lb2 lb5 lb6} {
  set low_box [[dict get $srams $lower] getBBox]
  set high_box [[dict get $srams $upper] getBBox]
  blockage $block $units [expr {[$low_box xMin] / double($units)}] [expr {[$low_box yMax] / double($units)}] \
    [expr {[$low_box xMax] / double($units)}] [expr {[$high_box yMin] / double($units)}]
}
