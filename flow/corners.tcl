read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# slow corner for setup, fast for hold; the memories' views in both
define_corners slow fast
foreach lib [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIB_FILES) $env(FAST_MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
