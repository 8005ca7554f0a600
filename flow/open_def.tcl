# The DEF of the router read back by OpenROAD itself: a picture of it, and a
# database with every cell's abstract, pads included, for readers of .odb.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OPEN_DEF)
if {[info exists ::env(PICTURE_FILE)]} {
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
if {[info exists ::env(DB_FILE)]} {
  write_db $::env(DB_FILE)
}
