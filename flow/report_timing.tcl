source flow/libraries.tcl
read_db $env(IN_DB)
read_sdc $env(SDC)
source $env(SETRC_TCL)
estimate_parasitics -placement

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

set report $env(OUT_DIR)/timing_$env(MODE).txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_clock_min_period >> $report

foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
    puts [format "timing: %-6s %-10s %9.3f ns" $env(MODE) $name $value]
}
