source flow/corners.tcl
read_db $env(IN_DB)
read_sdc constraints/func.sdc
source flow/reset_arcs.tcl
source flow/parasitics.tcl
set_routing_layers -signal $env(ROUTING_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# early and late arrival of the clock's rising edge at a pin; empty where the pin sees it inverted
proc rising_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# memories leave the tree here and join it at an early point below
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach memory $memories {
    [$memory findITerm A_CLK] disconnect
}

# tree, with the root gates held where the placement put them
set root_cells [concat [instances u_gate_front_end.*] [instances *u_gate_lane.*] [instances u_gate_peak.*] \
    [instances u_gate_output.*] [instances u_dwell_predictor.dwell_enable_q*]]
foreach inst $root_cells {
    $inst setPlacementStatus LOCKED
}
clock_tree_synthesis -buf_list $env(CTS_BUFFERS) -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
    {*}$env(CTS_OPTIONS)
set ::clock_tree_built 1
estimate_parasitics -placement

# the dwell enable register moves onto the branch of the earliest root gate, so that the enable has the
# whole cycle to reach the gates
set earliest ""
foreach inst $root_cells {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set late [lindex [rising_arrival [$inst getName]/CLK core_clk slow] 1]
    if {$earliest eq "" || $late < $earliest_late} {
        set earliest $inst
        set earliest_late $late
    }
}
proc move_to_branch {register branch} {
    set clock_pin [$register findITerm CLK]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$branch findITerm CLK] getNet]
    if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy [[driver $leaf] getInst]
        odb::dbNet_destroy $leaf
    }
}
move_to_branch [lindex [instances u_dwell_predictor.dwell_enable_q*] 0] $earliest
puts [format "clock: dwell enable register beside %s, clock at %.3f ns" [$earliest getName] $earliest_late]

# the core reset's assertion leaves its synchronizer on the same branch, so that it reaches the memories,
# the clock gates' enables and the outputs through the registers it clears within the cycle. The register
# moves beside the gate, since its pin would otherwise hang a long wire on the tree's common branch.
if {$env(RESET_ARCS) ne ""} {
    set reset_register [lindex [instances $env(RESET_ARCS)] 0]
    $reset_register setPlacementStatus PLACED
    $reset_register setLocation {*}[$earliest getLocation]
    move_to_branch $reset_register $earliest
    puts [format "clock: core reset register beside %s" [$earliest getName]]
}

# nets behind clock gates
set gated {}
set front [lmap inst [$block getInsts] {
    set pin [$inst findITerm GCLK]
    expr {$pin ne "NULL" && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
}]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $gated [$net getId]]} continue
        dict set gated [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                set out [$output getNet]
                if {[$output isOutputSignal] && $out ne "NULL" && [$out getSigType] eq "CLOCK"} {
                    lappend next $out
                }
            }
        }
    }
    set front $next
}

# taps: cells of the ungated core tree whose output carries the rising edge
set taps {}
foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $gated [$net getId]]} continue
    set times [rising_arrival [$inst getName]/[[$output getMTerm] getName] core_clk slow]
    if {[llength $times] == 0} continue
    lappend taps [list $net [lindex $times 1] {*}[center $inst]]
}

# memory tree: its own root at the memories' centre, fed from the tap at which its arrival comes nearest
# to the planned early offset before the registers. The tree's delay is measured and the tap chosen again.
set registers_mean [mean_clock_arrival core_clk slow]
set target [expr {$registers_mean - $env(MEMORY_CLOCK_LEAD)}]
set memory_pins [lmap memory $memories {$memory findITerm A_CLK}]
set root_x [expr {round([mean [lmap pin $memory_pins {lindex [center $pin] 0}]])}]
set root_y [expr {round([mean [lmap pin $memory_pins {lindex [center $pin] 1}]])}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $env(MEMORY_CLOCK_BUFFER)] memory_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set memory_net [odb::dbNet_create $block memory_clock]
$memory_net setSigType CLOCK
[$root findITerm X] connect $memory_net
foreach pin $memory_pins {
    $pin connect $memory_net
}
set delay 0.6
for {set pass 0} {$pass < 4} {incr pass} {
    set best ""
    foreach tap $taps {
        lassign $tap net late x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        set cost [expr {abs($late + $delay + 0.0001 * $distance - $target) + 0.00005 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    lassign $best net late
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    if {$pass == 0} {
        clock_tree_synthesis -clk_nets memory_clock -buf_list $env(CTS_BUFFERS) \
            -sink_clustering_size $env(CTS_CLUSTER_SIZE) {*}$env(CTS_OPTIONS)
    }
    estimate_parasitics -placement
    set arrivals [lmap pin $memory_pins {lindex [rising_arrival [[$pin getInst] getName]/A_CLK core_clk slow] 1}]
    set delay [expr {[mean $arrivals] - $late}]
    if {abs([mean $arrivals] - $target) < 0.05} break
}
foreach pin $memory_pins late $arrivals {
    puts [format "clock: %-45s %.3f ns, %.3f ns before the registers" [[$pin getInst] getName] $late \
        [expr {$registers_mean - $late}]]
}

# the axi tree starts late, at a chain of buffers inside its port
source flow/axi_balance.tcl
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set chain_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$core yMax]) / $dbu - 10}]]
balance_axi_clock $chain_location {estimate_parasitics -placement}

# port budgets from the tree's arrivals
read_sdc constraints/func.sdc
estimate_parasitics -placement

source flow/repair_view.tcl
repair_view $memories

repair_design -cap_margin $env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN)

# a variant that sets POWER_RECOVERY gives back the slack above the setup margin for power, on that share
# of the paths with slack, and then repairs hold again
if {$env(POWER_RECOVERY) ne ""} {
    repair_timing -recover_power $env(POWER_RECOVERY) -setup_margin $env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $env(HOLD_MARGIN)
}

detailed_placement
check_placement

write_db $env(OUT_DB)
