# ------------------------------------------------------------------------------
# libraries.tcl    slow-corner timing views and wire values
# ------------------------------------------------------------------------------

read_liberty $::env(SLOW_LIB)
foreach library $::env(MACRO_SLOW_LIBS) {
    read_liberty $library
}
