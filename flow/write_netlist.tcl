read_db $::env(ODB_FILE)

# Bond pads, pad fillers, corners, fill and tap cells hold no logic, and a
# netlist reader without their views would refuse them.
set physical_types {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in $physical_types || [string match ENDCAP* $type]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "netlist: $dropped cells without logic left out"

write_verilog $::env(NETLIST_FILE)
