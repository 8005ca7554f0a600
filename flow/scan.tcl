# SCAN CELLS
set ::scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_clock_gates {sg13g2_slgcp_1}
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tie_high {sg13g2_tiehi L_HI}
set ::scan_strip_height 50.0

proc scan_pad_cell {block pad} {
  foreach name [list "pad_$pad.u_cell" "pad_$pad/u_cell"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "scan: no pad cell for $pad"
}

proc scan_pad_net {block pad pin} {
  set net [[[scan_pad_cell $block $pad] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: pad $pad has nothing on $pin"
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_is_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

# Spare cells keep their ties and join no chain.
proc scan_is_spare {inst} {
  string match spare_* [$inst getName]
}

# Every flop becomes its scan twin under the same name, and its scan enable
# and that of every clock gate go to the scan_en pad.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_pad_net $block scan_en p2c]

  set swapped 0
  set kept 0
  set loose_ties {}
  foreach inst [$block getInsts] {
    if {[scan_is_spare $inst]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master_name]} {
      set twin [$db findMaster [dict get $::scan_twins $master_name]]
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block $twin $name]
      foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
      }
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
      [$scan_flop findITerm SCE] connect $scan_en
      incr swapped
    } elseif {[scan_is_flop $inst]} {
      # A scan flop of the RTL has its scan pins tied low.
      set enable [$inst findITerm SCE]
      set old_net [$enable getNet]
      if {$old_net ne $scan_en} {
        if {$old_net ne "NULL" && ![scan_is_tied $old_net]} {
          error "scan: [$inst getName] has its scan enable on [$old_net getName]"
        }
        $enable disconnect
        if {$old_net ne "NULL"} {
          lappend loose_ties $old_net
        }
        $enable connect $scan_en
        incr kept
      }
    } elseif {[string match sg13g2_*df* $master_name]} {
      error "scan: flop [$inst getName] ($master_name) has no scan twin"
    }
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_clock_gates} {
      continue
    }
    set enable [$inst findITerm SCE]
    set old_net [$enable getNet]
    if {$old_net eq $scan_en} {
      incr gates
      continue
    }
    if {$old_net ne "NULL"} {
      $enable disconnect
      lappend loose_ties $old_net
    }
    $enable connect $scan_en
    incr gates
  }
  foreach net [lsort -unique $loose_ties] {
    scan_drop_tie $net
  }
  puts "scan: $swapped flops swapped to scan twins, $kept scan flops of the RTL and $gates clock gates\
    enabled by scan_en"
}

proc scan_is_tied {net} {
  set driver [scan_driver $net]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# A tie cell that is left without loads goes with its net.
proc scan_drop_tie {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# CLOCK DOMAINS
# A flop's domain is where its clock comes from once buffers, inverters and
# clock gates are passed: a port, a clock mux or a register. The count of
# inversions on the way gives the edge.
proc scan_clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list unclocked 0]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {$master in $::scan_clock_gates || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
  }
  error "scan: the clock of [$flop getName] runs through over 100 cells"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register name without the cell suffix of synthesis.
proc scan_register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

# CHAINS
proc scan_stitch {chain_count chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units_per_micron [$block getDbUnitsPerMicron]
  set strip [expr {round($::scan_strip_height * $units_per_micron)}]

  set flops {}
  set loose_ties {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [scan_is_spare $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed, so chains cannot follow the placement"
    }
    set scan_data [$inst findITerm SCD]
    set tied [$scan_data getNet]
    if {$tied ne "NULL"} {
      if {![scan_is_tied $tied]} {
        error "scan: [$inst getName] is already on a chain"
      }
      $scan_data disconnect
      lappend loose_ties $tied
    }
    lappend flops $inst
  }
  foreach net [lsort -unique $loose_ties] {
    scan_drop_tie $net
  }
  if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] flops for $chain_count chains"
  }

  # Synchronizers stay whole: the first stage is followed by its second, so
  # that no chain ends on a first stage and the first stage feeds nothing else.
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [scan_register_name $flop] $flop
  }
  set paired [dict create]
  set units {}
  set sync_pairs 0
  foreach flop $flops {
    set name [scan_register_name $flop]
    if {[dict exists $paired $name]} {
      continue
    }
    if {[regexp {^(.*)[./]first_stage(\[[0-9]+\])?$} $name -> path bit]} {
      set second "NULL"
      foreach separator {. /} {
        if {[dict exists $by_name "$path${separator}q$bit"]} {
          set second [dict get $by_name "$path${separator}q$bit"]
        }
      }
      if {$second eq "NULL"} {
        error "scan: synchronizer stage $name has no second stage"
      }
      set first_q [[$flop findITerm Q] getNet]
      if {$first_q eq "NULL" || [[$second findITerm D] getNet] ne $first_q} {
        error "scan: $name does not drive the D pin of [$second getName]"
      }
      dict set paired [scan_register_name $second] 1
      lappend units [list $flop $second]
      incr sync_pairs
    } else {
      lappend units [list $flop]
    }
  }
  set units [lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $paired [scan_register_name [lindex $unit 0]]]} {
      continue
    }
    set unit
  }]

  # Domains, falling edges first so that a chain never shifts from a rising
  # into a falling edge of one clock.
  set domains [dict create]
  foreach unit $units {
    set domain [scan_clock_domain [lindex $unit 0]]
    dict lappend domains $domain $unit
  }
  set domain_order [lsort -command {apply {{a b} {
    set edge [expr {[lindex $b 1] - [lindex $a 1]}]
    if {$edge != 0} {
      return $edge
    }
    string compare [lindex $a 0] [lindex $b 0]
  }}} [dict keys $domains]]

  # Chain heads come from the pixel clock domain. Chain i enters on the
  # vin_data[i] pin, which is timed against the pixel clock, so a head in
  # any other domain would make the scan input a crossing. Single flops only,
  # so that no head is a synchronizer stage.
  set head_domain {}
  foreach domain $domain_order {
    if {[string match *pixel_clock_mux* [lindex $domain 0]]} {
      set head_domain $domain
    }
  }
  if {$head_domain eq {}} {
    error "scan: no flop is clocked from the pixel clock mux, so no chain head can be chosen"
  }
  set heads {}
  set rest {}
  foreach unit [dict get $domains $head_domain] {
    if {[llength $heads] < $chain_count && [llength $unit] == 1} {
      lappend heads $unit
    } else {
      lappend rest $unit
    }
  }
  if {[llength $heads] < $chain_count} {
    error "scan: [llength $heads] single pixel-domain flops for $chain_count chain heads"
  }
  dict set domains $head_domain $rest

  # Inside a domain, strips run west to east and back, bottom to top.
  set ordered {}
  foreach domain $domain_order {
    set keyed {}
    foreach unit [dict get $domains $domain] {
      lassign [scan_center [lindex $unit 0]] x y
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [list $domain [lindex $item 2]]
    }
  }

  # Balanced pieces, cut between units.
  set total [expr {[llength $flops] - $chain_count}]
  set pieces {}
  set piece {}
  set count 0
  set chain 0
  foreach item $ordered {
    set target [expr {($total * ($chain + 1) + $chain_count - 1) / $chain_count}]
    if {$count >= $target && $chain < $chain_count - 1} {
      lappend pieces $piece
      set piece {}
      incr chain
    }
    lappend piece $item
    incr count [llength [lindex $item 1]]
  }
  lappend pieces $piece
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lset pieces $chain [linsert [lindex $pieces $chain] 0 [list $head_domain [lindex $heads $chain]]]
  }

  # STITCH
  set lockup_master [$db findMaster $::scan_lockup_master]
  set tie_master [$db findMaster [lindex $::scan_tie_high 0]]
  set report [open $chain_file w]
  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [scan_pad_net $block vin_data_$chain p2c]
    set previous_net $scan_in
    set previous_flop "NULL"
    set previous_domain {}
    set length 0
    puts $report "chain $chain in [$scan_in getName]"
    foreach item [lindex $pieces $chain] {
      lassign $item domain unit
      foreach flop $unit {
        set into [$flop findITerm SCD]
        if {$previous_flop ne "NULL" && $domain ne $previous_domain} {
          set latch_name "scan_lockup_${chain}_$lockups"
          set latch [odb::dbInst_create $block $lockup_master $latch_name]
          set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
          set high [odb::dbNet_create $block "${latch_name}_high"]
          set latched [odb::dbNet_create $block "${latch_name}_q"]
          [$tie findITerm [lindex $::scan_tie_high 1]] connect $high
          [$latch findITerm RESET_B] connect $high
          [$latch findITerm D] connect $previous_net
          [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
          [$latch findITerm Q] connect $latched
          lassign [$previous_flop getLocation] x y
          foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          }
          puts $report "  lockup $latch_name [lindex $previous_domain 0] -> [lindex $domain 0]"
          set previous_net $latched
          incr lockups
        }
        $into connect $previous_net
        set q [$flop findITerm Q]
        set previous_net [$q getNet]
        if {$previous_net eq "NULL"} {
          set previous_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
          $q connect $previous_net
        }
        set previous_flop $flop
        set previous_domain $domain
        incr length
        puts $report "  [$flop getName] [lindex $domain 0]"
      }
    }
    set scan_out [scan_out_connect $block $chain $previous_flop]
    puts $report "end chain $chain length $length out $scan_out"
    lappend lengths $length
  }
  close $report
  global_connect
  puts "scan: $chain_count chains of [join $lengths {, }] flops, $sync_pairs synchronizer pairs kept whole,\
    $lockups lockup latches, [dict size $domains] clock domains; chains in $chain_file"
}

# The chain end reaches the vout_data[N] pad through the test-mode mux of the
# core, whose scan input is tied low until the stitch. Where synthesis has
# folded that mux into the output logic, a mux is put in front of the pad.
proc scan_out_connect {block chain flop} {
  set pad_net [scan_pad_net $block vout_data_$chain c2p]
  set net $pad_net
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan: nothing drives vout_data_$chain"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [scan_driver [$iterm getNet]]
      if {$source ne "NULL" && [string match sg13g2_tielo* [[[$source getInst] getMaster] getName]]} {
        set tied [$iterm getNet]
        $source disconnect
        odb::dbInst_destroy [$source getInst]
        scan_join [scan_q_net $block $flop] $tied
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set db [ord::get_db]
  set name "scan_out_mux_$chain"
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] $name]
  set pad_pin [[scan_pad_cell $block vout_data_$chain] findITerm c2p]
  set muxed [odb::dbNet_create $block "${name}_x"]
  $pad_pin disconnect
  $pad_pin connect $muxed
  [$mux findITerm X] connect $muxed
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect [scan_q_net $block $flop]
  [$mux findITerm S] connect [scan_pad_net $block test_mode p2c]
  $mux setLocation {*}[[$pad_pin getInst] getLocation]
  $mux setPlacementStatus PLACED
  return "$name/A1"
}

proc scan_q_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

# The second net's loads move to the first, and the second goes.
proc scan_join {keep drop} {
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $drop
}
