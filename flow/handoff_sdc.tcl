source flow/corners.tcl
read_db $env(IN_DB)
read_spef -corner slow $env(SLOW_SPEF)
read_spef -corner fast $env(FAST_SPEF)

# the reference register of each port budget is picked on the extracted tree, nearest the mean at both corners
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $env(OUT_SDC)
