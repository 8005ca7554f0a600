source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(NACRE_FLOW_DIR)/timing.tcl
load_timing_modes

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco_revb.rpt w]
source $::env(REVB_PATCH)

proc eco_error {message} {
  error "eco_revb: $message"
}

proc find_iterm {block reference} {
  set cut [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    eco_error "no cell [string range $reference 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_error "no pin $reference"
  }
  return $iterm
}

# NETS
# Pins of release 1.4 are read before any change, so that a pin moved later in the list still names its old net.
set targets {}
foreach {reference target} $revb_connections {
  set iterm [find_iterm $block $reference]
  switch -- [string index $target 0] {
    @ {
      set net [[find_iterm $block [string range $target 1 end]] getNet]
      if {$net eq "NULL"} {
        eco_error "$target is on no net"
      }
    }
    + {
      set name [string range $target 1 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        eco_error "no net $target"
      }
    }
  }
  lappend targets $iterm $net
}

# CONNECTIONS
set touched [dict create]
set spares_used [dict create]
global_route -start_incremental
foreach {iterm net} $targets {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict set spares_used [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch 0
      dict set touched [$changed getName] $changed
    }
  }
  $iterm disconnect
  $iterm connect $net
  puts $report [format "%-44s %-28s -> %s" [$inst getName]/[[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# CHECKS
# Every touched net but a tie has one driver and loads, and no tie drives more than the library's fanout limit. A tie
# whose loads have all moved keeps its net, so that the cell stays in the netlist.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[string match spare_*_high $name] || [string match spare_*_low_* $name]} {
    if {$loads > 8} {
      eco_error "tie net $name drives $loads pins"
    }
    if {$loads == 0} {
      puts $report "tie net $name has no loads left"
    }
  } elseif {[llength [$net getBTerms]] == 0 && ($drivers != 1 || $loads == 0)} {
    eco_error "net $name has $drivers drivers and $loads loads"
  }
}
dict for {name master} $spares_used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    set pin $name/[[$iterm getMTerm] getName]
    if {[string match spare_*_low* [$net getName]] || [string match spare_*_high [$net getName]]} {
      if {[lsearch -exact $revb_rev $pin] < 0} {
        eco_error "used spare pin $pin is still tied ([$net getName])"
      }
    }
  }
}
set by_master [dict create]
dict for {name master} $spares_used {
  dict incr by_master $master
}
puts $report "spares used: [dict size $spares_used] ([join [lmap {master count} $by_master {list $master $count}] {, }])"
if {![info exists ::env(REVB_REV_STACKS)] || $::env(REVB_REV_STACKS) ni {0 1}} {
  eco_error "REVB_REV_STACKS must be 0 or 1"
}

# ROUTES
# The wires of every net whose pins changed are taken up, and the router draws them again.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts $report "nets rerouted: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_revb_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1

# REV TIE STACKS
# Drawn with REVB_REV_STACKS=1 (make's default and the switch trial's) once the patch is routed, so that the patch's
# own wires, POLARITY's clock leaf among them, are those of the layout without stacks. That leaf is 1.3 ps inside
# the clock slew limit, and rerouted beside the stacks it went 2.3 ps over. Stack nets stay special through their
# route, so that the router keeps clear of them, and become ordinary wiring after it.
if {$::env(REVB_REV_STACKS) eq "1"} {
  global_route -start_incremental
  source [file join [file dirname $::env(REVB_PATCH)] revb_rev_stacks.tcl]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_revb_stacks_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -verbose 1
  source [file join [file dirname $::env(REVB_PATCH)] revb_rev_wiring.tcl]
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_revb_antennas.log

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts $report [report_timing_summary "revision B, routed and extracted"]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
