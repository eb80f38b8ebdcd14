source flow/libraries.tcl
read_db $env(IN_DB)
read_sdc constraints/func.sdc
source flow/reset_arcs.tcl
source flow/parasitics.tcl
set_routing_layers -signal $env(ROUTING_LAYERS)
estimate_parasitics -placement

# port buffers, then slew, load and fan-out; scan_en and scan_mode sit under case analysis and
# would keep their thousands of loads unbuffered without -case_ports
buffer_ports
repair_design -case_ports

# setup only: the clocks are still ideal, so hold waits for the tree
repair_timing -setup

detailed_placement
improve_placement -random_seed $env(PLACE_SEED)
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(OUT_DB)
write_def $env(OUT_DIR)/$env(TOP).def
