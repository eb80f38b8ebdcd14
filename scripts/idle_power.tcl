# typical corner, named after the slow views
foreach lib [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)] {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}

# a database carries its own LEF views
set design $env(POWER_DESIGN)
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $env(TECH_LEF)
    read_lef $env(SC_LEF)
    foreach lef $env(MACRO_LEFS) {
        read_lef $lef
    }
    if {[string match *.def $design]} {
        read_def $design
    } else {
        read_verilog $design
        link_design $env(TOP)
    }
}

read_sdc $env(SDC)

# extracted wires where they exist, else wires estimated from placement
if {$env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
} elseif {![string match *.v $design]} {
    source $env(SETRC_TCL)
    estimate_parasitics -placement
}

read_vcd -scope tb_godollo_bhs/dut $env(ACTIVITY)

report_activity_annotation > $env(POWER_REPORT).annotation
report_power -format json -digits 6 > $env(POWER_REPORT)
report_power -digits 4
