# Memory BIST at the 135 MHz grade: as constraints/bist.sdc, with the grade's mission constraints.
source [file join [file dirname [info script]] mission.sdc]

# BIST ENABLE
# The BIST enable bit of the SRAM under test is 1, so its wrapper takes the read strobe from the BIST port. Setting
# all ten bits times every SRAM in one pass.
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_en*/Q}]

source [file join [file dirname [info script]] .. common.sdc]
