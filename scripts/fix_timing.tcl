source flow/corner_session.tcl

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
