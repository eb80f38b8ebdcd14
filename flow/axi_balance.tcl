# the axi tree's registers are brought to the core registers' mean arrival at the slow corner by a chain of
# buffers at the axi_clk port, lengthened or shortened a buffer at a time while that brings the means nearer.
# update is the command that brings the parasitics up to date after each change; returns the change in the
# chain's length.
proc balance_axi_clock {location update} {
    global env
    set core_mean [mean_clock_arrival core_clk slow]
    set axi_mean [mean_clock_arrival axi_clk slow]
    set change 0

    while {$axi_mean < $core_mean} {
        lengthen_axi_chain $location
        {*}$update
        set longer [mean_clock_arrival axi_clk slow]
        if {abs($longer - $core_mean) >= abs($axi_mean - $core_mean)} {
            shorten_axi_chain
            {*}$update
            break
        }
        set axi_mean $longer
        incr change
    }
    while {$axi_mean > $core_mean && [shorten_axi_chain]} {
        {*}$update
        set shorter [mean_clock_arrival axi_clk slow]
        if {abs($shorter - $core_mean) >= abs($axi_mean - $core_mean)} {
            lengthen_axi_chain $location
            {*}$update
            break
        }
        set axi_mean $shorter
        incr change -1
    }

    foreach net [[ord::get_db_block] getNets] {
        if {[string match axi_clock_delay* [$net getName]]} { $net setSigType CLOCK }
    }
    puts [format "clock: axi_clk chain changed by %d buffers, mean %.3f ns against %.3f ns for core_clk" $change \
        $axi_mean $core_mean]
    return $change
}

proc lengthen_axi_chain {location} {
    global env
    insert_buffer -buffer_cell $env(AXI_DELAY_BUFFER) -net [get_nets s_axi_aclk] -location $location \
        -buffer_name axi_clock_delay -net_name axi_clock_delay
}

# takes out the chain's first buffer; 0 where the port drives no chain buffer
proc shorten_axi_chain {} {
    set loads [[[[ord::get_db_block] findBTerm s_axi_aclk] getNet] getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match axi_clock_delay* [$first getName]]} { return 0 }
    remove_buffers [$first getName]
    return 1
}
