# Functional mode at the 135 MHz grade: as constraints/func.sdc, with the grade's mission constraints.
source [file join [file dirname [info script]] mission.sdc]

# BIST ENABLE
# The BIST enable register holds 0 outside a BIST run, so each SRAM wrapper takes its read strobe from the
# functional port.
set_case_analysis 0 [get_pins {u_core.u_mbist.bist_en*/Q}]

source [file join [file dirname [info script]] .. common.sdc]
