# ISLAND CONTENT
# Two rows: the flops in one, the gates and the ties in the other. Cell
# names are the instance suffixes.
set spare_rows {
  {tielo_flop sg13g2_tielo flop_a sg13g2_sdfrbpq_1 flop_b sg13g2_sdfrbpq_1}
  {tielo_a sg13g2_tielo tielo_b sg13g2_tielo tiehi sg13g2_tiehi nand2_a sg13g2_nand2_1
   nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1 inv_a sg13g2_inv_1
   inv_b sg13g2_inv_1 mux2 sg13g2_mux2_1 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4}
}

# The count comes from the utilization budget (doc/plan.rst, Spare cells),
# and never falls below the minimum for a metal-only fix in any region.
set cells_per_island 1900
set islands_min 17

# No tie cell drives more than the library's fanout limit of eight.
set tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set island_width 0
foreach row $spare_rows {
  set width 0
  foreach {suffix master_name} $row {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $spare_rows] * $row_height}]

# ROWS
# Row spans by their lower edge: cut_rows leaves several rows at one height.
set row_spans [dict create]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

proc row_at {row_spans y x1 x2} {
  if {![dict exists $row_spans $y]} {
    return ""
  }
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    if {$low <= $x1 && $x2 <= $high} {
      return [list $low $orient]
    }
  }
  return ""
}

# OBSTACLES
# Every blockage counts, the channel density limits too, so that no island
# takes room in the SRAM channels. Fixed cells, macros and the keep-out's
# routing obstructions are in the way as well.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The gap between the two line-buffer columns holds their logic and has no
# tracks to spare.
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match *u_lb* [$inst getName]]} {
    lappend buffer_boxes [$inst getBBox]
  }
}
if {[llength $buffer_boxes] > 0} {
  set west_edge [lindex [lsort -integer [lmap box $buffer_boxes {$box xMin}]] 0]
  set gap_left [$core xMax]
  set gap_right [$core xMin]
  set gap_bottom [$core yMax]
  set gap_top [$core yMin]
  foreach box $buffer_boxes {
    if {[$box xMin] == $west_edge} {
      set gap_left [expr {min($gap_left, [$box xMax])}]
    } else {
      set gap_right [expr {max($gap_right, [$box xMin])}]
    }
    set gap_bottom [expr {min($gap_bottom, [$box yMin])}]
    set gap_top [expr {max($gap_top, [$box yMax])}]
  }
  if {$gap_right > $gap_left} {
    lappend obstacles [list $gap_left $gap_bottom $gap_right $gap_top]
    puts [format "spares: line-buffer gap %.2f to %.2f um kept clear" \
      [expr {$gap_left / double($units)}] [expr {$gap_right / double($units)}]]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [$box xMax] > [$core xMin] && \
    [$box xMin] < [$core xMax] && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
      return 0
    }
  }
  return 1
}

# GRID
# The pitch gives one island to every few hundred cells over the row area.
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set wanted [expr {max(1, $logic_cells / $cells_per_island)}]
set pitch [expr {round(sqrt($row_area / $wanted) / $site_width) * $site_width}]
set reach [expr {$pitch / 3}]
puts [format "spares: %d cells, %d islands wanted, pitch %.2f um" \
  $logic_cells $wanted [expr {$pitch / double($units)}]]

# Spots near a grid point, nearest first, with the island's lower left on
# the site and row grid.
proc spot_candidates {core site_width row_height center_x center_y reach island_width island_height} {
  set candidates {}
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set row_steps [expr {$reach / $row_height}]
  set site_steps [expr {$reach / $site_width}]
  set base_row [expr {($center_y - $island_height / 2 - $origin_y) / $row_height}]
  set base_site [expr {($center_x - $island_width / 2 - $origin_x) / $site_width}]
  for {set row -$row_steps} {$row <= $row_steps} {incr row} {
    for {set step -$site_steps} {$step <= $site_steps} {incr step 4} {
      set x [expr {$origin_x + ($base_site + $step) * $site_width}]
      set y [expr {$origin_y + ($base_row + $row) * $row_height}]
      set distance [expr {abs($x + $island_width / 2 - $center_x) + abs($y + $island_height / 2 - $center_y)}]
      lappend candidates [list $distance $x $y]
    }
  }
  lsort -integer -index 0 $candidates
}

# ISLANDS
set island 0
set spare_cells {}
set spare_nets {}
set spare_area 0
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
for {set center_y [expr {[$core yMin] + $pitch / 2}]} {$center_y < [$core yMax]} {incr center_y $pitch} {
  for {set center_x [expr {[$core xMin] + $pitch / 2}]} {$center_x < [$core xMax]} {incr center_x $pitch} {
    set spot ""
    foreach candidate [spot_candidates $core $site_width $row_height $center_x $center_y $reach \
      $island_width $island_height] {
      lassign $candidate distance x y
      set x2 [expr {$x + $island_width}]
      set orients {}
      for {set row 0} {$row < [llength $spare_rows]} {incr row} {
        set found [row_at $row_spans [expr {$y + $row * $row_height}] $x $x2]
        if {$found eq ""} {
          break
        }
        lappend orients [lindex $found 1]
      }
      if {[llength $orients] == [llength $spare_rows] && \
        [clear $obstacles $x $y $x2 [expr {$y + $island_height}]]} {
        set spot [list $x $y $orients]
        break
      }
    }
    if {$spot eq ""} {
      continue
    }
    lassign $spot x y orients
    puts $report [format "spare_%d %.2f %.2f" $island [expr {$x / double($units)}] [expr {$y / double($units)}]]
    lappend obstacles [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]

    # Cells on the rows, abutted from the island's west edge. FIRM is the
    # database's name for DEF's FIXED.
    set stem "spare_$island"
    set cells [dict create]
    foreach row $spare_rows orient $orients {
      set cell_x $x
      foreach {suffix master_name} $row {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${stem}_$suffix"]
        $inst setOrient $orient
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        dict set cells $suffix $inst
        incr cell_x [$master getWidth]
        incr spare_area [expr {[$master getWidth] * [$master getHeight] / $units}]
      }
      incr y $row_height
    }

    # Ties
    # The flops take their own tie-low cell, the gates share two.
    set high [odb::dbNet_create $block "${stem}_high"]
    [[dict get $cells tiehi] findITerm L_HI] connect $high
    lappend spare_nets $high
    set low_nets {}
    foreach tie {tielo_flop tielo_a tielo_b} {
      set net [odb::dbNet_create $block "${stem}_[string map {tielo low} $tie]"]
      [[dict get $cells $tie] findITerm L_LO] connect $net
      dict set low_nets $tie $net
      lappend spare_nets $net
    }
    set gate_loads 0
    dict for {suffix inst} $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high
        } elseif {[string match flop_* $suffix]} {
          $iterm connect [dict get $low_nets tielo_flop]
        } else {
          set tie [expr {$gate_loads < $tie_fanout ? "tielo_a" : "tielo_b"}]
          $iterm connect [dict get $low_nets $tie]
          incr gate_loads
        }
      }
    }
    foreach net [concat [list $high] [dict values $low_nets]] {
      if {[llength [$net getITerms]] > $tie_fanout + 1} {
        error "spares: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
    }

    # The flops stay free of dont_touch, which stops the tree builder.
    dict for {suffix inst} $cells {
      if {![string match flop_* $suffix]} {
        lappend spare_cells [$inst getName]
      }
    }
    incr island
  }
}
close $report

set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]
global_connect
if {$island < $islands_min} {
  error "spares: $island islands placed, fewer than $islands_min"
}
puts [format "spares: %d islands of %d cells, %.1f um2, listed in %s" $island \
  [expr {$island * [llength [concat {*}$spare_rows]] / 2}] [expr {$spare_area / double($units)}] \
  $::env(REPORTS_DIR)/3_spares.rpt]
