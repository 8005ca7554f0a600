# Scan shift and capture at the 135 MHz grade. The tester's 40 ns cycle does not follow the core clock, so the
# grade's scan mode is the first grade's.
source [file join [file dirname [info script]] .. scan.sdc]
