# LIBRARIES
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_liberty $::env(LIB_DRIVER_SLOW)
foreach lib $::env(LIB_MACRO) { read_liberty $lib }
set_dont_use $::env(PNR_DONT_USE)
