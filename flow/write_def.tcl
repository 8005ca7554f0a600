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

# ENDPOINT NAMES
# The flow's own check counts unconstrained endpoints before scan is stitched.
# Here, on the placed and stitched design, every one is named, so that the
# log check can tell a forwarded clock's port, which has no data to time, from
# a missing constraint.
foreach lib $::env(NAMES_LIBS) {
  read_liberty $lib
}
read_sdc $::env(NAMES_SDC)
puts "Placement check_setup names"
check_setup -verbose
