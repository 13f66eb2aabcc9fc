# Constraints of the top's timing views for the SoC, those of the functional mode with the
# inputs undriven

set timing_view 1
source [file join [file dirname [info script]] func.sdc]
