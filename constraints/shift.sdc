set timing_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# scan_en is left free although it is high during shift. An ICG whose SE is
# held at 1 passes no clock edge in OpenSTA, so the registers behind every
# clock gate would lose their scan setup and hold checks. Free, it times both
# the shift and the capture paths at the shift clock.

source [file join [file dirname [info script]] interfaces.sdc]
