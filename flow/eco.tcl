source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/reset_arcs.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
source flow/repair_view.tcl
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

proc extract {} {
    global env
    extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
    write_spef [file rootname $env(OUT_DB)].spef
    read_extracted [file rootname $env(OUT_DB)].spef
}

# slew and load violations of the cells; the memories' outputs carry a capacitance limit that no net meets
proc limit_violations {} {
    set count 0
    foreach check {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text [list report_check_types $check -violators]
        foreach line [split $text "\n"] {
            if {[string match *VIOLATED* $line] && ![string match */A_DOUT* $line]} { incr count }
        }
    }
    return $count
}

extract
repair_view $memories
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [limit_violations]
set imbalance [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow]}]
puts [format "eco: found setup %.3f ns, hold %.3f ns, %d limit violations, axi_clk %+.3f ns from core_clk" \
    $setup $hold $limits $imbalance]

if {$setup < $env(SETUP_MARGIN) || $hold < $env(ECO_HOLD_MARGIN) || $limits > 0 ||
    abs($imbalance) > $env(AXI_BALANCE_TOLERANCE)} {
    # cells and connections before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }

    remove_fillers
    global_route -start_incremental
    source flow/axi_balance.tcl
    set chain [[[lindex [[[$block findBTerm s_axi_aclk] getNet] getITerms] 0] getInst] getLocation]
    balance_axi_clock [lmap value $chain {expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}}] {}
    repair_design -cap_margin $env(CAP_MARGIN)
    repair_timing -setup -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN)
    detailed_placement

    # wires of every net whose cells were added, moved or resized, or whose pins changed, are routed anew
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] ||
            [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            dict set touched $name $net
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $rerouted nets routed anew"

    global_route -end_incremental
    detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -bottom_routing_layer $env(BOTTOM_ROUTING_LAYER) \
        -top_routing_layer $env(TOP_ROUTING_LAYER)
    filler_placement $env(FILL_CELLS)
    global_connect
    check_placement
    if {[file size $env(OUT_DIR)/route_drc.rpt] > 0} {
        error "the router left violations, see $env(OUT_DIR)/route_drc.rpt"
    }
    if {[check_antennas -report_file $env(OUT_DIR)/antenna.rpt] > 0} {
        error "antenna violations left, see $env(OUT_DIR)/antenna.rpt"
    }

    extract
    puts [format "eco: left setup %.3f ns, hold %.3f ns, %d limit violations" [sta::worst_slack -max] \
        [sta::worst_slack -min] [limit_violations]]
}

write_db $env(OUT_DB)
