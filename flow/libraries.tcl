read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)] {
    read_liberty $lib
}
