source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_routing_layers -signal $env(ROUTING_LAYERS)

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $env(ANTENNA_CELL)]

proc add_diode {iterm} {
    global block diode
    set count [llength [$block getInsts]]
    set inst [odb::dbInst_create $block $diode antenna_diode_$count]
    set box [$iterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
}

# the memories' abstracts carry no antenna values, so every memory input and every gate that a memory
# drives gets a diode beside it
set diodes 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $iterm
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                add_diode $load
                incr diodes
            }
        }
    }
}
puts "antenna: $diodes diodes at the memories"
global_connect
detailed_placement
check_placement

# capacity
set_global_routing_layer_adjustment Metal2 $env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $env(ADJUST_UPPER)
file delete -force $env(OUT_DIR)/congestion.rpt
global_route -congestion_report_file $env(OUT_DIR)/congestion.rpt

# the router writes the report only when an edge is over its capacity, and the routing gate needs one
if {![file exists $env(OUT_DIR)/congestion.rpt]} {
    close [open $env(OUT_DIR)/congestion.rpt w]
}

# antennas
repair_antennas $env(ANTENNA_CELL)
check_antennas -report_file $env(OUT_DIR)/antenna.rpt

estimate_parasitics -global_routing
report_design_area

write_db $env(OUT_DB)
write_def $env(OUT_DIR)/$env(TOP).def
