read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# SUPPLIES
# The stock power grid step leaves this check out, so every supply net is
# checked here, after the DEF is written.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
