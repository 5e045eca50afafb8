read_liberty $::env(LIB_DRIVER_SLOW)
source flow/constraints.tcl
read_constraints tests/cases/flow/no_clock.sdc
puts "read_constraints took a file without a clock"
