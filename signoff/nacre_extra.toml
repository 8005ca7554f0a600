# The sign-off configuration with the kit's extra DRC rules, which a whole
# run leaves out on a design of over 10,000 cells. Run once on the final GDS
# with --only drc (over an hour).
include = "signoff/nacre.toml"

[decks]
extra_rules = true
