# ------------------------------------------------------------------------------
# corners.tcl    slow and fast timing views for repair
# ------------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $::env(SLOW_LIB)
foreach library $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $library
}

read_liberty -corner fast $::env(FAST_LIB)
foreach library $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $library
}
