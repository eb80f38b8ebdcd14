source flow/libraries.tcl
read_db $env(IN_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $env(SCAN_TWINS)]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global root_of
    set seen {}
    while {![info exists root_of($net)]} {
        lappend seen $net
        if {[llength [$net getBTerms]] > 0} {
            set root_of($net) [[lindex [$net getBTerms] 0] getName]
            break
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set next [$clock_pin getNet]
            } else {
                set inputs [lmap pin [$inst getITerms] {
                    expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}
                }]
                if {[llength $inputs] == 1} {
                    set next [lindex $inputs 0]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            error "no clock port found behind net [$net getName]"
        }
        set net $next
    }
    foreach visited $seen {
        set root_of($visited) $root_of($net)
    }
    return $root_of($net)
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock domain
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        clk        { lappend core_flops [list $inst {*}[center $inst]] }
        s_axi_aclk { lappend axi_flops [list $inst {*}[center $inst]] }
        default    { error "[$inst getName] is clocked from $port" }
    }
}
set limit $env(SCAN_CHAIN_LIMIT)
set core_chains [expr {$env(SCAN_CHAINS) - 1}]
if {[llength $axi_flops] > $limit} {
    error "[llength $axi_flops] axi_clk flops do not fit one chain of $limit"
}
if {[llength $core_flops] > $core_chains * $limit} {
    error "[llength $core_flops] core_clk flops do not fit $core_chains chains of $limit"
}

# a strip of flops as a U: up the west half, down the east half, so that both ends face the scan pins
# on the south edge
proc u_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap flop [concat $up $down] {lindex $flop 0}]
}

# a flop loaded straight from a memory's read data, through buffers at most
proc loads_memory {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[[$driver getMaster] isBlock]} { return 1 }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# a chain must not end on a synchronizer's first stage, whose output would then leave the block without
# its second stage, nor on a flop that loads memory read data, whose scan output would then be unknown after
# a reset until the memory is written
proc fix_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        set flop [lindex $chain $i]
        if {![string match *stage_1* [$flop getName]] && ![loads_memory $flop]} break
    }
    if {$i == $last} { return $chain }
    set end [lindex $chain $i]
    return [linsert [lreplace $chain $i $i] end $end]
}

# core flops in vertical strips of equal count, west to east, on chains 0 up; axi flops on their own
set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set count [llength $sorted]
set chain_index 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
    if {$chain_index == $env(SCAN_AXI_CHAIN)} { incr chain_index }
    set first [expr {$strip * $count / $core_chains}]
    set last [expr {($strip + 1) * $count / $core_chains - 1}]
    dict set chains $chain_index [list core_clk [fix_end [u_order [lrange $sorted $first $last]]]]
    incr chain_index
}
dict set chains $env(SCAN_AXI_CHAIN) [list axi_clk [fix_end [u_order $axi_flops]]]

# net on an output pin, made if the pin is open
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

set report [open $env(OUT_DIR)/chains.txt w]
set stale_nets {}
dict for {index entry} $chains {
    lassign $entry domain flops

    # scan input
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }

    # each flop shifts from the one before
    set length 0.0
    set previous ""
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        if {$previous ne ""} {
            lassign [center $previous] x0 y0
            lassign [center $flop] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        set net [output_net [$flop findITerm Q] "scan_chain_${index}_[$flop getId]"]
        set previous $flop
    }

    # scan output: its port buffer is fed from a tie cell until now
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && ![is_tie [$driver getInst]]} {
        set input [lindex [lmap pin [[$driver getInst] getITerms] {
            expr {[$pin isInputSignal] ? $pin : [continue]}
        }] 0]
        lappend stale_nets [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $port disconnect
        $port connect $net
        lappend stale_nets $port_net
    }

    puts $report [format "%2d %-8s %5d %-50s %-50s %9.0f" $index $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName] $length]
    puts [format "scan: chain %2d %-8s %5d flops, %7.0f um between flops" $index $domain [llength $flops] $length]
}
close $report

# tie cells and nets left without loads
foreach net [lsort -unique $stale_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} continue
    foreach iterm [$net getITerms] {
        if {[is_tie [$iterm getInst]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $net
}

write_db $env(OUT_DB)
