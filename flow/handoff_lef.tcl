read_db $env(IN_DB)

# every routing layer is closed over the whole die, so the chip sees only the pins on the signal layers
write_abstract_lef -bloat_occupied_layers $env(OUT_ABSTRACT)

write_verilog $env(OUT_NETLIST)
write_verilog -include_pwr_gnd $env(OUT_PG_NETLIST)
