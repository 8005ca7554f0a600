# PAD LIST
# One row for each pad cell of the ring: side, place along the side (west to
# east on the north and south sides, south to north on the east and west
# sides), cell and net. A signal pad names the port on its pad pin, a supply
# pad the net on its supply pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [string match *Filler* [$master getName]] ||
      [string match *Corner* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {$x - $center_x}]
  set dy [expr {$y - $center_y}]
  if {abs($dx) > abs($dy)} {
    set side [expr {$dx > 0 ? "east" : "west"}]
    set along $y
  } else {
    set side [expr {$dy > 0 ? "north" : "south"}]
    set along $x
  }

  set pin pad
  if {[$inst findITerm pad] eq "NULL"} {
    set pin [string tolower [string range [$master getName] 12 end]]
  }
  set iterm [$inst findITerm $pin]
  set net ""
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [[$iterm getNet] getName]
  }
  if {$net eq ""} {
    error "pad_list: no net found for [$inst getName]"
  }
  lappend pads [list $side $along [regsub {[./]u_cell$} [$inst getName] {}] [$master getName] $net]
}

set side_order {west north east south}
set out [open $::env(PAD_LIST_FILE) w]
puts $out [format "%-18s %-6s %5s  %-20s %s" pad side order cell net]
foreach side $side_order {
  set order 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along name master net
    puts $out [format "%-18s %-6s %5d  %-20s %s" $name $side $order $master $net]
    incr order
  }
}
close $out
puts "pad_list: [llength $pads] pads written to $::env(PAD_LIST_FILE)"
