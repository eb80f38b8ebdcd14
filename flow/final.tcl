source flow/corners.tcl
read_db $env(IN_DB)

check_placement
write_db $env(OUT_DB)
write_def $env(OUT_DIR)/$env(TOP).def
write_verilog $env(OUT_DIR)/$env(TOP).v
file copy -force [file rootname $env(IN_DB)].spef $env(OUT_DIR)/$env(TOP).spef
