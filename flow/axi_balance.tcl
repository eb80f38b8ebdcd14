# the axi tree's registers are brought to the core registers' mean arrival at the slow corner by a chain of
# buffers at the axi_clk port, lengthened or shortened a buffer at a time, with the given command to update
# the parasitics after each; returns the change in its length
proc balance_axi_clock {location update} {
    global env
    set block [ord::get_db_block]
    set core_mean [mean_clock_arrival core_clk slow]
    set axi_mean [mean_clock_arrival axi_clk slow]
    set change 0

    # too early: lengthen until the next buffer would overshoot by more than it gains
    set step 0.0
    while {$axi_mean + $step / 2 < $core_mean} {
        insert_buffer -buffer_cell $env(AXI_DELAY_BUFFER) -net [get_nets s_axi_aclk] -location $location \
            -buffer_name axi_clock_delay -net_name axi_clock_delay
        {*}$update
        set previous $axi_mean
        set axi_mean [mean_clock_arrival axi_clk slow]
        set step [expr {$axi_mean - $previous}]
        incr change
    }

    # too late: shorten while that brings the mean nearer
    while {$change <= 0} {
        set loads [[[$block findBTerm s_axi_aclk] getNet] getITerms]
        if {[llength $loads] != 1 || ![string match axi_clock_delay* [[[lindex $loads 0] getInst] getName]]} break
        set first [[lindex $loads 0] getInst]
        remove_buffers [$first getName]
        {*}$update
        set shorter [mean_clock_arrival axi_clk slow]
        if {abs($shorter - $core_mean) >= abs($axi_mean - $core_mean)} {
            insert_buffer -buffer_cell $env(AXI_DELAY_BUFFER) -net [get_nets s_axi_aclk] -location $location \
                -buffer_name axi_clock_delay -net_name axi_clock_delay
            break
        }
        set axi_mean $shorter
        incr change -1
    }

    foreach net [$block getNets] {
        if {[string match axi_clock_delay* [$net getName]]} { $net setSigType CLOCK }
    }
    puts [format "clock: axi_clk chain changed by %d buffers, mean %.3f ns against %.3f ns for core_clk" $change \
        [mean_clock_arrival axi_clk slow] $core_mean]
    return $change
}
