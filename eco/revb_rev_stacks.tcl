# RULES
set stack_pitch 1050
set stack_pad 720
set stack_channel 630
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set via_layers {Via1 Via2 Via3 Via4}
set stack_spacing {Metal1 180 Metal2 210 Metal3 210 Metal4 210 Metal5 210 Via1 220 Via2 220 Via3 220 Via4 220}
set stack_half_width {Metal1 105 Metal2 105 Metal3 105 Metal4 105 Metal5 100}
# Wide metal: width over the limit and a run over 1 um need more space (layer, width limit, run limit, spacing).
set stack_wide_spacing {Metal1 {300 1000 220} Metal2 {390 1000 240} Metal3 {390 1000 240} Metal4 {390 1000 240}
  Metal5 {390 1000 240}}

proc stack_error {message} {
  error "revb_rev_stacks: $message"
}

# SWITCH OPTION
# REVB_REV_SWITCH="BIT LAYER" draws that bit switched on that layer, for a trial of the next revision's masks.
set stack_switch_bit ""
set stack_switch_layer ""
if {[info exists ::env(REVB_REV_SWITCH)] && [string trim $::env(REVB_REV_SWITCH)] ne ""} {
  lassign $::env(REVB_REV_SWITCH) stack_switch_bit stack_switch_layer
  if {![string is integer -strict $stack_switch_bit] || $stack_switch_bit < 0 || $stack_switch_bit > 3
      || [lsearch -exact [concat $metal_layers $via_layers] $stack_switch_layer] < 0} {
    stack_error "REVB_REV_SWITCH must be a bit 0 to 3 and a layer Metal1 to Metal5 or Via1 to Via4"
  }
  puts $report "REV switch drawn: bit $stack_switch_bit on $stack_switch_layer"
}

# TIES
# Unused spare inputs leave the ties that the stacks take, for the island's other tie. Spares and their ties are
# dont_touch from the spare insertion.
set stack_taken_up [dict create]
foreach {reference name} $revb_rev_ties {
  set iterm [find_iterm $block $reference]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stack_error "no net $name"
  }
  set old [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    dict set stack_taken_up [$changed getName] $changed
  }
  puts $report [format "%-44s %-28s -> %s" $reference [$old getName] $name]
}
dict for {name net} $stack_taken_up {
  if {[llength [$net getITerms]] > 9} {
    stack_error "tie net $name drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
}

# NETS
# A stack's tie net holds its driver and the REV input, the opposite net its driver alone. Both become special so
# that the router keeps their wiring as drawn.
proc stack_pin_point {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set width [$rect dx]
      set height [$rect dy]
      # Via1_YY needs 210 x 290 of Metal1 inside the pin.
      if {$width >= 210 && $height >= 290} {
        set area [expr {$width * $height}]
        if {$best eq "" || $area > [lindex $best 0]} {
          set x [expr {(([$rect xMin] + [$rect xMax]) / 2) / 5 * 5}]
          set y [expr {(([$rect yMin] + [$rect yMax]) / 2) / 5 * 5}]
          set best [list $area $x $y]
        }
      }
    }
  }
  if {$best eq ""} {
    stack_error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no room for a via"
  }
  return [lrange $best 1 2]
}

set stacks {}
foreach {bit pin_name tie_name opposite_name} $revb_rev_stacks {
  set pin [find_iterm $block $pin_name]
  set tie_driver [find_iterm $block $tie_name]
  set opposite_driver [find_iterm $block $opposite_name]
  foreach iterm [list $pin $tie_driver $opposite_driver] {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set tie_net [$tie_driver getNet]
  if {$tie_net eq "NULL" || [$pin getNet] ne $tie_net} {
    stack_error "REV\[$bit\] input $pin_name is not on the net of $tie_name"
  }
  if {[llength [$tie_net getITerms]] != 2} {
    stack_error "tie net [$tie_net getName] of REV\[$bit\] has [llength [$tie_net getITerms]] pins, not 2"
  }
  set opposite_net [$opposite_driver getNet]
  if {$opposite_net eq "NULL"} {
    set opposite_net [odb::dbNet_create $block revb_rev_${bit}_opposite]
    $opposite_driver connect $opposite_net
  }
  if {[llength [$opposite_net getITerms]] != 1} {
    stack_error "opposite net [$opposite_net getName] of REV\[$bit\] has other pins"
  }
  set switched [expr {$bit eq $stack_switch_bit}]
  if {$switched} {
    $pin disconnect
    $pin connect $opposite_net
  }
  foreach net [list $tie_net $opposite_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset stack_taken_up [$net getName]
    $net setSpecial
    $net setDoNotTouch 1
  }
  lappend stacks [dict create bit $bit pin $pin tie_driver $tie_driver opposite_driver $opposite_driver \
    tie_net $tie_net opposite_net $opposite_net switched $switched \
    pin_point [stack_pin_point $pin] tie_point [stack_pin_point $tie_driver] \
    opposite_point [stack_pin_point $opposite_driver]]
}

# FILLER RUNS
# Rows of abutting filler cells. The Metal1 pieces need [-1200, 1495] of a run and Metal2 [-790, 2345].
set stack_run_low -1200
set stack_run_high 2345
set filler_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend filler_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set filler_runs {}
dict for {row cells} $filler_cells {
  set start ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell low high
    if {$start ne "" && $low == $end} {
      set end $high
      continue
    }
    if {$start ne ""} {
      lappend filler_runs [list $row $start $end]
    }
    set start $low
    set end $high
  }
  lappend filler_runs [list $row $start $end]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SHAPES
# Each REV input reaches its tie through a line of pieces that passes Metal1 to Metal5 in series. Beside it, on the
# same track, runs a line of the opposite value with a piece on every layer. Coordinates are in nm along the line
# (u, from the REV input's end of the Metal1 piece) and across it (v).
#
#   layer k, v = 0:   [ B(k) opposite ]  gap  [ A(k) pin side .. tie side ]  V(k) up to A(k+1)
#
# A metal switch on layer k closes the gap and cuts A(k) behind its lower via. A via switch on layer k drops V(k)
# and places a via from A(k) up to B(k+1), which lies over A(k). The REV input, the tie and the opposite driver
# are reached by Metal5 channels at v = -630, 0 and +630, each with a Metal4 drop and a via stack onto its pin.
#
# A shape is {net layer x1 y1 x2 y2} or {net via name x y}. Optional shapes (switch pieces) are listed apart so
# that nets in their way are taken up whether or not they are drawn, which keeps the normal and switched runs alike.
set stack_shapes {}
set stack_optional {}

proc stack_rect {net layer u1 u2 v1 v2} {
  upvar 1 x0 x0 y0 y0 direction direction
  set xa [expr {$x0 + $direction * $u1}]
  set xb [expr {$x0 + $direction * $u2}]
  return [list $net $layer [expr {min($xa, $xb)}] [expr {$y0 + $v1}] [expr {max($xa, $xb)}] [expr {$y0 + $v2}]]
}

proc stack_via {net name u v} {
  upvar 1 x0 x0 y0 y0 direction direction
  return [list $net via $name [expr {$x0 + $direction * $u}] [expr {$y0 + $v}]]
}

proc stack_line {net layer x1 x2 y half} {
  return [list $net $layer [expr {min($x1, $x2) - 145}] [expr {$y - $half}] [expr {max($x1, $x2) + 145}] \
    [expr {$y + $half}]]
}

# Channel on Metal5 at height y from x to the pin's column, down Metal4 and a via stack onto the pin.
proc stack_drop {net x y point} {
  upvar 1 stack_pad pad
  lassign $point px py
  set shapes [list [stack_line $net Metal5 $x $px $y 100] [list $net via Via4_YX $px $y]]
  set low [expr {min($y, $py) - 145}]
  set high [expr {max($y, $py) + 145}]
  if {$high - $low < $pad} {
    set middle [expr {($low + $high) / 2}]
    set low [expr {$middle - $pad / 2}]
    set high [expr {$middle + $pad / 2}]
  }
  lappend shapes [list $net Metal4 [expr {$px - 105}] $low [expr {$px + 105}] $high]
  # The pads on Metal3 and Metal2 over a cell are square: the placement check takes a vertical special wire on
  # those layers for a strap that blocks the cell. At 380 nm they meet the minimum area and stay under the width of
  # wide metal, which would need 240 nm to the routing beside them.
  foreach via {Via3_YY Via2_YY Via1_YY} layer {Metal3 Metal2 {}} {
    lappend shapes [list $net via $via $px $py]
    if {$layer ne ""} {
      lappend shapes [list $net $layer [expr {$px - 190}] [expr {$py - 190}] [expr {$px + 190}] [expr {$py + 190}]]
    }
  }
  return $shapes
}

set used_rows {}
set stack_regions {}
foreach stack $stacks {
  dict with stack {}
  set first [llength $stack_shapes]
  set first_optional [llength $stack_optional]
  set tie [$tie_net getName]
  set opposite [$opposite_net getName]
  lassign $pin_point pin_x pin_y

  # Nearest run that holds the Metal1 and Metal2 pieces, one stack a row. The line runs towards the tie, and no
  # pin that a channel reaches lies under it.
  set best ""
  foreach run $filler_runs {
    lassign $run row start end
    if {$end - $start < $stack_run_high - $stack_run_low || [lsearch -exact $used_rows $row] >= 0} {
      continue
    }
    set direction [expr {[lindex $tie_point 0] > ($start + $end) / 2 ? 1 : -1}]
    set x0 [expr {$direction > 0 ? $end - $stack_run_high : $start + $stack_run_high}]
    if {$direction * ([lindex $tie_point 0] - $x0) < 5 * $stack_pitch} {
      continue
    }
    set clear 1
    foreach point [list $pin_point $opposite_point] {
      set u [expr {$direction * ([lindex $point 0] - $x0)}]
      if {$u > -1300 && $u < 4700} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set dx [expr {$pin_x < $start ? $start - $pin_x : ($pin_x > $end ? $pin_x - $end : 0)}]
    set cost [expr {$dx + 2 * abs($row + $row_height / 2 - $pin_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $start $end]
    }
  }
  if {$best eq ""} {
    stack_error "no filler run for REV\[$bit\]"
  }
  lassign $best cost row start end
  lappend used_rows $row
  set direction [expr {[lindex $tie_point 0] > ($start + $end) / 2 ? 1 : -1}]
  set x0 [expr {$direction > 0 ? $end - $stack_run_high : $start + $stack_run_high}]
  set y0 [expr {$row + $row_height / 2}]
  puts $report [format "REV\[%d\] line at (%.3f, %.3f) direction %+d over fillers %.3f to %.3f, %s on %s beside %s" \
    $bit [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] $direction [expr {$start / 1000.0}] [expr {$end / 1000.0}] \
    [[$pin getInst] getName] [$tie_net getName] [$opposite_net getName]]
  set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  puts $report [format "REV\[%d\] %s at (%.3f, %.3f)" $bit $pin_name [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]

  # Switch on this line, if any: the layer's index k and whether it is a via layer.
  set switch_metal 0
  set switch_via 0
  if {$switched} {
    set switch_metal [expr {[lsearch -exact $metal_layers $stack_switch_layer] + 1}]
    set switch_via [expr {[lsearch -exact $via_layers $stack_switch_layer] + 1}]
  }
  # Pieces up to the switch carry the pin, so they join the opposite net once it is switched.
  set pin_side [expr {$switched ? $opposite : $tie}]

  # Line pieces.
  for {set k 1} {$k <= 5} {incr k} {
    set layer [lindex $metal_layers [expr {$k - 1}]]
    set half [dict get $stack_half_width $layer]
    set a [expr {($k - 1) * $stack_pitch}]
    set a_next [expr {$k * $stack_pitch}]
    set landing [expr {$k == 1 ? 105 : 145}]
    set a_end [expr {$k == 5 ? [expr {$direction * ([lindex $tie_point 0] - $x0)}] + 145 : $a_next + 145}]
    # A(k): pin side up to the switch point, tie side after it. Below a via switch the whole piece is pin side.
    set cut_low [expr {$a + $landing}]
    set cut_high [expr {$cut_low + 250}]
    set below_switch [expr {$switch_via > 0 && $k <= $switch_via}]
    set above_switch [expr {$switched && (($switch_metal > 0 && $k < $switch_metal) || $below_switch)}]
    set owner [expr {$above_switch ? $pin_side : $tie}]
    if {$switch_metal == $k} {
      lappend stack_shapes [stack_rect $pin_side $layer [expr {$a - $landing}] $cut_low -$half $half]
      lappend stack_shapes [stack_rect $tie $layer $cut_high $a_end -$half $half]
    } else {
      lappend stack_shapes [stack_rect $owner $layer [expr {$a - $landing}] $a_end -$half $half]
    }
    lappend stack_optional [stack_rect $tie $layer [expr {$a - 400}] [expr {$a - $landing}] -$half $half]
    if {$switch_metal == $k} {
      lappend stack_shapes [stack_rect $pin_side $layer [expr {$a - 400}] [expr {$a - $landing}] -$half $half]
    }
    # B(k), the opposite piece, from its lower via to the gap.
    set b_start [expr {$k == 1 ? -900 : $a - $stack_pitch - 545 - 145}]
    lappend stack_shapes [stack_rect $opposite $layer $b_start [expr {$a - 400}] -$half $half]
    if {$k <= 4} {
      set via [lindex $via_layers [expr {$k - 1}]]_XX
      # V(k) joins A(k) to A(k+1); W(k) joins B(k) to B(k+1); the switch via joins A(k) to B(k+1).
      if {$switch_via != $k} {
        set via_owner [expr {$switched && ($switch_metal > $k || $switch_via > $k) ? $pin_side : $tie}]
        lappend stack_shapes [stack_via $via_owner $via $a_next 0]
      }
      lappend stack_shapes [stack_via $opposite $via [expr {$a - 545}] 0]
      lappend stack_optional [stack_via $opposite $via [expr {$a + 250}] 0]
      if {$switch_via == $k} {
        lappend stack_shapes [stack_via $pin_side $via [expr {$a + 250}] 0]
      }
    }
  }

  # Pin side: a Metal1 stub off the line, a via stack to Metal5 and a channel to the REV input.
  set v_pin [expr {-$stack_channel}]
  lappend stack_shapes [stack_rect $pin_side Metal1 -105 105 [expr {$v_pin - 145}] 0]
  lappend stack_shapes [stack_via $pin_side Via1_YX 0 $v_pin]
  foreach via {Via2_XX Via3_XX Via4_XX} layer {Metal2 Metal3 Metal4} {
    lappend stack_shapes [stack_rect $pin_side $layer [expr {-$stack_pad / 2}] [expr {$stack_pad / 2}] \
      [expr {$v_pin - 105}] [expr {$v_pin + 105}]]
    lappend stack_shapes [stack_via $pin_side $via 0 $v_pin]
  }
  set stack_shapes [concat $stack_shapes [stack_drop $pin_side $x0 [expr {$y0 + $v_pin}] $pin_point]]

  # Tie side: A(5) runs on to the tie's column.
  set tie_x [lindex $tie_point 0]
  set stack_shapes [concat $stack_shapes [lrange [stack_drop $tie $tie_x $y0 $tie_point] 1 end]]

  # Opposite side: a Metal5 jog from B(5) to its own channel.
  set jog [expr {4 * $stack_pitch - 1600}]
  lappend stack_shapes [stack_rect $opposite Metal5 [expr {$jog - 100}] [expr {$jog + 100}] 0 $stack_channel]
  set jog_x [expr {$x0 + $direction * $jog}]
  set stack_shapes [concat $stack_shapes [stack_drop $opposite $jog_x [expr {$y0 + $stack_channel}] \
    $opposite_point]]
  lappend stack_regions [concat [lrange $stack_shapes $first end] [lrange $stack_optional $first_optional end]]
}

# CHECKS
# Every pair of shapes on a layer either touches or keeps the spacing rule, Metal1 stays on filler cells and off
# the rails, and nothing comes near the power grid.
set tech [[ord::get_db] getTech]
proc stack_boxes {shape} {
  upvar 1 tech tech
  if {[lindex $shape 1] ne "via"} {
    return [list [lrange $shape 1 end]]
  }
  lassign $shape net - name x y
  set boxes {}
  foreach box [[$tech findVia $name] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc stack_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

proc stack_space {layer a b} {
  upvar 1 stack_spacing spacing stack_wide_spacing wide_spacing
  if {![dict exists $wide_spacing $layer]} {
    return [dict get $spacing $layer]
  }
  lassign [dict get $wide_spacing $layer] width_limit run_limit wide
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
  set run [expr {max(min($ax2, $bx2) - max($ax1, $bx1), min($ay2, $by2) - max($ay1, $by1))}]
  if {$width > $width_limit && $run > $run_limit} {
    return $wide
  }
  return [dict get $spacing $layer]
}

set drawn [dict create]
foreach shape $stack_shapes {
  foreach box [stack_boxes $shape] {
    dict lappend drawn [lindex $box 0] [list [lindex $shape 0] {*}[lrange $box 1 end]]
  }
}
dict for {layer boxes} $drawn {
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_i
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] net_j
      set box_i [lrange [lindex $boxes $i] 1 end]
      set box_j [lrange [lindex $boxes $j] 1 end]
      set gap [stack_gap $box_i $box_j]
      if {$gap == 0 && $net_i ne $net_j} {
        stack_error "$net_i and $net_j touch on $layer at [lrange [lindex $boxes $i] 1 end]"
      }
      if {$gap > 0 && $gap < [stack_space $layer $box_i $box_j]} {
        stack_error "$net_i and $net_j are $gap apart on $layer at [lrange [lindex $boxes $i] 1 end]"
      }
    }
  }
}

# Each stack's extent, and its boxes in 5 um buckets, so that only nearby objects are compared.
set extents {}
set buckets [dict create]
foreach shapes $stack_regions {
  set boxes {}
  foreach shape $shapes {
    foreach box [stack_boxes $shape] {
      lappend boxes $box
      lassign $box layer x1 y1 x2 y2
      for {set gx [expr {($x1 - 1000) / 5000}]} {$gx <= ($x2 + 1000) / 5000} {incr gx} {
        for {set gy [expr {($y1 - 1000) / 5000}]} {$gy <= ($y2 + 1000) / 5000} {incr gy} {
          dict lappend buckets $gx,$gy $box
        }
      }
    }
  }
  lappend extents [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 1000}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] - 1000}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 1000}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]] + 1000}]]
}
proc stack_near {box} {
  upvar 1 extents extents
  lassign $box x1 y1 x2 y2
  foreach extent $extents {
    lassign $extent x_low y_low x_high y_high
    if {$x2 >= $x_low && $x1 <= $x_high && $y2 >= $y_low && $y1 <= $y_high} {
      return 1
    }
  }
  return 0
}
proc stack_bucket {rect} {
  upvar 1 buckets buckets
  lassign $rect x1 y1 x2 y2
  set boxes {}
  for {set gx [expr {$x1 / 5000}]} {$gx <= $x2 / 5000} {incr gx} {
    for {set gy [expr {$y1 / 5000}]} {$gy <= $y2 / 5000} {incr gy} {
      if {[dict exists $buckets $gx,$gy]} {
        lappend boxes {*}[dict get $buckets $gx,$gy]
      }
    }
  }
  return $boxes
}

set power_boxes {}
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![stack_near [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        lappend power_boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach power $power_boxes {
  set layer [lindex $power 0]
  if {![dict exists $drawn $layer]} {
    continue
  }
  foreach box [dict get $drawn $layer] {
    set power_box [lrange $power 1 end]
    if {[stack_gap $power_box [lrange $box 1 end]] < [stack_space $layer $power_box [lrange $box 1 end]]} {
      stack_error "[lindex $box 0] comes near the power grid on $layer at [lrange $box 1 end]"
    }
  }
}

# Metal1 of the stacks lies over filler cells only, but for the via pads inside the pins.
set pin_pads {}
foreach shape $stack_shapes {
  if {[lindex $shape 1] eq "via" && [lindex $shape 2] eq "Via1_YY"} {
    lappend pin_pads [lrange $shape 3 4]
  }
}
set near_insts {}
foreach inst [$block getInsts] {
  set ibox [$inst getBBox]
  if {[stack_near [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]]} {
    lappend near_insts $inst
  }
}
foreach box [dict get $drawn Metal1] {
  lassign $box net x1 y1 x2 y2
  set on_pin 0
  foreach pad $pin_pads {
    lassign $pad px py
    if {$x1 >= $px - 105 && $x2 <= $px + 105 && $y1 >= $py - 145 && $y2 <= $py + 145} {
      set on_pin 1
    }
  }
  if {$on_pin} {
    continue
  }
  foreach inst $near_insts {
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $x1 - 300 || [$ibox xMin] >= $x2 + 300 || [$ibox yMax] <= $y1 || [$ibox yMin] >= $y2} {
      continue
    }
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      stack_error "$net Metal1 at $x1 $y1 $x2 $y2 is within 300 nm of cell [$inst getName]"
    }
  }
}

# CONNECTIVITY
# Shapes of a net that overlap on a layer are joined. Each net must form one piece that holds the via pads of
# exactly its own pins.
proc stack_find {parents i} {
  while {[lindex $parents $i] != $i} {
    set i [lindex $parents $i]
  }
  return $i
}

set net_shapes [dict create]
foreach shape $stack_shapes {
  dict lappend net_shapes [lindex $shape 0] $shape
}
dict for {name shapes} $net_shapes {
  set boxes {}
  set owners {}
  set index 0
  foreach shape $shapes {
    foreach box [stack_boxes $shape] {
      lappend boxes $box
      lappend owners $index
    }
    incr index
  }
  set parents {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if {[lindex $a 0] eq [lindex $b 0] && [stack_gap [lrange $a 1 end] [lrange $b 1 end]] == 0} {
        set root_a [stack_find $parents [lindex $owners $i]]
        set root_b [stack_find $parents [lindex $owners $j]]
        lset parents $root_a $root_b
      }
    }
  }
  set roots {}
  set pads {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    set shape [lindex $shapes $i]
    set root [stack_find $parents $i]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
    if {[lindex $shape 1] eq "via" && [lindex $shape 2] eq "Via1_YY"} {
      lappend pads [list $root {*}[lrange $shape 3 4]]
    }
  }
  set net [$block findNet $name]
  set expected {}
  foreach iterm [$net getITerms] {
    lappend expected [stack_pin_point $iterm]
  }
  if {[llength $roots] != 1} {
    stack_error "net $name is drawn in [llength $roots] pieces"
  }
  if {[lsort $expected] ne [lsort [lmap pad $pads {lrange $pad 1 2}]]} {
    stack_error "net $name reaches [llength $pads] pins, its pins are [llength $expected]"
  }
  puts $report [format "stack net %-26s %d shapes in %d piece(s), pins: %s" $name [llength $shapes] \
    [llength $roots] [join [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]]
}

# NETS IN THE WAY
# Wires of other nets within spacing of any stack shape, switch pieces included, are taken up and routed again.
set shape_item [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set bbox [$wire getBBox]
  if {![stack_near [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator next $shape_item]} {
    if {[$shape_item isVia]} {
      set via [$shape_item getTechVia]
      if {$via eq "NULL"} {
        set via [$shape_item getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    } else {
      set layers [list [[$shape_item getTechLayer] getName]]
    }
    set rect [list [$shape_item xMin] [$shape_item yMin] [$shape_item xMax] [$shape_item yMax]]
    foreach box [stack_bucket $rect] {
      set layer [lindex $box 0]
      if {[lsearch -exact $layers $layer] >= 0
          && [stack_gap $rect [lrange $box 1 end]] < [stack_space $layer $rect [lrange $box 1 end]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set stack_taken_up [$net getName] $net
  }
}
# A changed pin marks the net for the incremental global route.
dict for {name net} $stack_taken_up {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch $net_held
  }
}
puts $report "nets taken up for the REV stacks: [dict size $stack_taken_up] ([join [dict keys $stack_taken_up] {, }])"

# WIRING
dict for {name shapes} $net_shapes {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 1] eq "via"} {
      lassign $shape - - via x y
      odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
}
