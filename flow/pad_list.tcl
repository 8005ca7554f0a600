# PAD LIST
# One row for each pad cell of the ring: side, place along the side (west to
# east on the north and south sides, south to north on the east and west
# sides), centre in um, cell, direction, the nets on its supply pins and its
# own net. A signal pad names the port on its pad pin, a supply pad the net
# on its supply pins. scripts/pad_list_rst.py then writes the table for the
# documents beside it.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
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

  if {$pin eq "pad"} {
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "pad_list: net $net of [$inst getName] has [llength $ports] ports, not one"
    }
    set direction [string tolower [[lindex $ports 0] getIoType]]
  } else {
    set direction [string tolower [[$iterm getNet] getSigType]]
  }

  set supplies {}
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      error "pad_list: supply pin [$term getName] of [$inst getName] is on no net"
    }
    lappend supplies "[[$term getMTerm] getName]=[[$term getNet] getName]"
  }

  lappend pads [list $side $along [regsub {[./]u_cell$} [$inst getName] {}] [$master getName] $net \
    [format %.3f [expr {double($x) / $microns}]] [format %.3f [expr {double($y) / $microns}]] \
    $direction [join [lsort $supplies] ,]]
}

set side_order {west north east south}
set out [open $::env(PAD_LIST_FILE) w]
set row "%-18s %-6s %5s %10s %10s  %-20s %-7s %-40s %s"
puts $out [format $row pad side order x_um y_um cell dir supplies net]
foreach side $side_order {
  set order 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along name master net x y direction supplies
    puts $out [format $row $name $side $order $x $y $master $direction $supplies $net]
    incr order
  }
}
close $out
puts "pad_list: [llength $pads] pads written to $::env(PAD_LIST_FILE)"

# Table for the documents
set table [file rootname $::env(PAD_LIST_FILE)].rst
exec python3 [file join [file dirname [info script]] .. scripts pad_list_rst.py] $::env(PAD_LIST_FILE) $table
puts "pad_list: table written to $table"
