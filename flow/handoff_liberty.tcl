source flow/corner_session.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name $env(TOP)_$env(CORNER) -cell_name $env(TOP) $env(OUT_LIB)

# insertion delays and the slack between the two clocks, for the integration notes and the budget check
set clocks [open $env(OUT_CLOCKS) w]
puts $clocks "corner $env(CORNER)"
foreach clock {core_clk axi_clk} {
    puts $clocks [format "mean %s %.4f" $clock [mean_clock_arrival $clock]]
}
with_output_to_variable latency { report_clock_latency -digits 4 }
foreach line [split $latency \n] {
    if {[string trim $line] ne ""} {
        puts $clocks "latency $line"
    }
}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach side {max min} {
        with_output_to_variable paths {
            report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format end -digits 4
        }
        puts $clocks "crossing $from $to $side"
        foreach line [split $paths \n] {
            if {[string trim $line] ne ""} {
                puts $clocks "  $line"
            }
        }
    }
}
close $clocks
