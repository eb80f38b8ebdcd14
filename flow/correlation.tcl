source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# endpoint, slack of the worst paths at a corner, one path an endpoint
proc endpoint_slacks {path_delay corner count} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -scenes $corner \
        -group_path_count $count -endpoint_path_count 1 -format end -digits 4]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
            lappend slacks $endpoint $slack
        }
    }
    return $slacks
}

# the flow's extraction with the corners' factors, then sign-off's files for the slow and the fast corner
set out [open $env(OUT_FILE) w]
foreach {name slow fast} $env(SPEF_SOURCES) {
    if {$name eq "flow"} {
        read_extracted $slow
    } else {
        read_spef -corner slow $slow
        read_spef -corner fast $fast
    }
    foreach {check path_delay corner} {setup max slow hold min fast} {
        foreach {endpoint slack} [endpoint_slacks $path_delay $corner $env(PATH_COUNT)] {
            puts $out "$name\t$check\t$endpoint\t$slack"
        }
    }
    puts [format "correlation: %-10s setup %.4f ns, hold %.4f ns" $name [sta::worst_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast]]
}
close $out
