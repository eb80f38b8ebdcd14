# typical corner, named after the slow views
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_verilog tests/cases/power_groups/flop.v
link_design flop

# the first slew of the tables, so that the energies can be read off the Liberty file
set_input_transition 0.0186 [all_inputs]

# a clock of 0.1 transitions per ns, with D and Q held apart or together
proc hold {pin duty} {
    set_power_activity -pins register/$pin -density 0 -duty $duty
}
puts [format "%-26s %14s %14s" "D and Q" "internal uW" "total uW"]
foreach {name d_duty q_duty} {"both high" 1 1 "each high half the time" 0.5 0.5 "D high, Q low" 1 0} {
    set_power_activity -pins register/CLK -density 0.1 -duty 0.5
    hold D $d_duty
    hold Q $q_duty
    hold RESET_B 1
    hold SCE 0
    hold SCD 0
    lassign [sta::instance_power [get_cells register] [sta::cmd_scene]] internal switching leakage total
    puts [format "%-26s %14.4f %14.4f" $name [expr {$internal * 1e6}] [expr {$total * 1e6}]]
}
