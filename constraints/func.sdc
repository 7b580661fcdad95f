set timing_mode func
source [file join [file dirname [info script]] clocks.sdc]

# Functional operation holds scan_en low, so scan shift paths are not timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
