# typical corner, named after the slow views
foreach lib [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)] {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $env(POWER_DESIGN)
link_design $env(TOP)
read_sdc $env(SDC)
read_spef $env(POWER_SPEF)
read_vcd -scope tb_godollo_bhs/dut $env(ACTIVITY)

report_activity_annotation > $env(POWER_REPORT).annotation
report_power -format json -digits 6 > $env(POWER_REPORT)

# each leaf cell's power, as sign-off's power check lists it
set stem [file rootname $env(POWER_REPORT)]
set table [open $stem.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
}
close $table

# the activity that each pin was priced with, in transitions per second
set table [open $stem.pins.tsv w]
puts $table "pin\tdensity\tduty\tsource"
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    puts $table [join [list $name {*}[get_property $pin activity]] \t]
}
foreach port [get_ports *] {
    puts $table [join [list [get_full_name $port] {*}[get_property $port activity]] \t]
}
close $table
