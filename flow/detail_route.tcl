source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# fill before routing, plain fill cells alone, since decap cells break Metal1 spacing
filler_placement $env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -bottom_routing_layer $env(BOTTOM_ROUTING_LAYER) \
    -top_routing_layer $env(TOP_ROUTING_LAYER)
if {[file size $env(OUT_DIR)/route_drc.rpt] > 0} {
    error "the router left violations, see $env(OUT_DIR)/route_drc.rpt"
}
if {[check_antennas -report_file $env(OUT_DIR)/antenna.rpt] > 0} {
    error "antenna violations left, see $env(OUT_DIR)/antenna.rpt"
}

write_db $env(OUT_DB)

extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef [file rootname $env(OUT_DB)].spef
