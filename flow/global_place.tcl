source flow/libraries.tcl
read_db $env(IN_DB)
read_sdc constraints/func.sdc
source $env(SETRC_TCL)
set_routing_layers -signal $env(ROUTING_LAYERS)

global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

write_db $env(OUT_DB)
