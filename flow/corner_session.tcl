# one corner a session: with two loaded, the fast corner's timing takes the slow clock-to-output
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $env(IN_DB)
read_spef $env(SPEF)

# port budgets count from the trees' mean arrival, which the constraints look up once the tree exists
set ::clock_tree_built 1
read_sdc $env(SDC)
