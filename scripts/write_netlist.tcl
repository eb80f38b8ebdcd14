# a DEF needs the libraries first; a database carries its own
if {[string match *.def $env(IN_DESIGN)]} {
    source flow/libraries.tcl
    read_def $env(IN_DESIGN)
} else {
    read_db $env(IN_DESIGN)
}

write_verilog $env(OUT_NETLIST)
