# a placed design is timed at the slow corner with ideal clocks, later ones at both corners with the tree
if {$env(PARASITICS) eq "placement"} {
    source flow/libraries.tcl
    set corners {slow}
} else {
    source flow/corners.tcl
    set corners {slow fast}
    set ::clock_tree_built 1
}
read_db $env(IN_DB)
read_sdc $env(SDC)
if {$env(MODE) eq "func"} {
    source flow/reset_arcs.tcl
}
source flow/parasitics.tcl
switch $env(PARASITICS) {
    placement - tree {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extracted {
        read_extracted [file rootname $env(IN_DB)].spef
    }
}

set report $env(OUT_DIR)/timing_$env(MODE).txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_clock_min_period >> $report

foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set figures [list setup [sta::worst_slack -max {*}$scene] tns [sta::total_negative_slack -max {*}$scene] \
        hold [sta::worst_slack -min {*}$scene] tns [sta::total_negative_slack -min {*}$scene]]
    set line [format "timing: %-12s %-5s %-4s" $env(STAGE) $env(MODE) $corner]
    foreach {name value} $figures {
        append line [format "  %s %7.3f" $name $value]
    }
    puts "$line ns"
}

# mean of early and late arrival of the clock's rising edge at a pin, empty where it arrives inverted
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc summary {line} {
    global report
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
}

# registers' clock latency and spread at each corner, the dwell enable register apart since it is early on
# purpose, and the memories' lead
set clocks [expr {[llength $corners] > 1 ? {core_clk axi_clk} : {}}]
foreach clock $clocks {
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach corner $corners {
        set times {}
        set early ""
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            set master [[sta::sta_to_db_inst $cell] getMaster]
            if {[$master isBlock] || [string match *gcp* [$master getName]]} continue
            set time [arrival $pin $clock $corner]
            if {$time eq ""} continue
            if {[string match u_dwell_predictor.dwell_enable_q* [get_full_name $cell]]} {
                set early [format ", dwell enable %.3f ns" $time]
            } else {
                lappend times $time
            }
        }
        set minimum [tcl::mathfunc::min {*}$times]
        set maximum [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        summary [format "clock:  %-12s %-5s %-4s %-8s latency %.3f to %.3f ns, mean %.3f, spread %.3f%s" \
            $env(STAGE) $env(MODE) $corner $clock $minimum $maximum $mean [expr {$maximum - $minimum}] $early]
        if {$clock ne "core_clk"} continue

        set leads [lmap pin [get_pins */A_CLK] {
            set time [arrival $pin $clock $corner]
            expr {$time eq "" ? [continue] : $mean - $time}
        }]
        summary [format "clock:  %-12s %-5s %-4s memories ahead of the registers' mean by %.3f to %.3f ns" \
            $env(STAGE) $env(MODE) $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}
foreach corner [expr {[llength $clocks] ? $corners : {}}] {
    report_clock_skew -scenes $corner -digits 3 >> $report
    report_clock_skew -hold -scenes $corner -digits 3 >> $report
}
