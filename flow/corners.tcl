# LIBRARIES OF BOTH CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one
# session, so each corner gets its own cells, drivers and macro views.
define_corners slow fast
foreach lib $::env(LIB_SLOW) { read_liberty -corner slow $lib }
read_liberty -corner slow $::env(LIB_DRIVER_SLOW)
foreach lib $::env(LIB_FAST) { read_liberty -corner fast $lib }
read_liberty -corner fast $::env(LIB_DRIVER_FAST)
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
set_dont_use $::env(PNR_DONT_USE)
