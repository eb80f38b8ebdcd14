# Slack of the paths from an input port at one corner, and of the paths through a fix's pins, on a layout
# and a sign-off run's parasitics. One corner a session, so that no corner's delays reach another's report.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $env(IN_DB)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)

set path_delay [expr {$env(CHECK) eq "setup" ? "max" : "min"}]
set from [get_property [lindex [find_timing_paths -from [get_ports $env(PORT)] -path_delay $path_delay] 0] slack]
set through {}
foreach pin $env(PINS) {
    set found [get_pins -quiet $pin]
    if {$found ne ""} { lappend through $found }
}
set fix 1e9
foreach pin $through {
    set fix [expr {min($fix, [get_property $pin [expr {$path_delay eq "max" ? "slack_max" : "slack_min"}]])}]
}
report_checks -from [get_ports $env(PORT)] -path_delay $path_delay -digits 3 > $env(REPORT)
puts [format "fix_timing: %s %s from %s %.3f ns, through %d pins of the fix %s ns" $env(CORNER) $env(CHECK) \
    $env(PORT) $from [llength $through] [expr {[llength $through] ? [format %.3f $fix] : "-"}]]
