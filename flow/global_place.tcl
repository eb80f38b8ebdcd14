source flow/libraries.tcl
read_db $env(IN_DB)
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_routing_layers -signal $env(ROUTING_LAYERS)

# a variant may aim the cells' swelling at a share of the routing capacity below all of it
set routability {}
if {[info exists env(PLACE_ROUTABILITY_TARGET)] && $env(PLACE_ROUTABILITY_TARGET) ne ""} {
    set routability [list -routability_target_rc_metric $env(PLACE_ROUTABILITY_TARGET)]
}
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED) \
    {*}$routability

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# a stack of cells on free row sites from x, y up and down in turn, in the rows' orientation; they stay FIRM
# so that the later steps leave them where they are
proc place_stack {insts x y} {
    global block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x + 20000 <= [$box xMax]} {
            lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
        }
    }
    set rows [lsort -real -index 0 $rows]
    foreach inst $insts entry [lrange $rows 0 [expr {[llength $insts] - 1}]] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set column [expr {$x - [[$inst getMaster] getWidth] / 2 - [$box xMin]}]
        set left [expr {[$box xMin] + round(double($column) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# root clock gates and the dwell enable register at the centre of the correlator lanes
set roots [matching {u_gate_front_end.* *u_gate_lane.* u_gate_peak.* u_gate_output.*
    u_dwell_predictor.dwell_enable_q*}]
lassign [centre [matching {u_correlator.g_lane*}]] x y
place_stack $roots [expr {round($x)}] [expr {round($y)}]
puts [format "clock root: %d cells at %.1f %.1f um" [llength $roots] [expr {$x / $dbu}] [expr {$y / $dbu}]]

# the core reset synchronizer and the scan bypass of rst_n beside their port, because rst_n must reach
# them within the period less the tree's latency
set port [$block findBTerm rst_n]
set loads [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
set reset_cells [lsort -unique [concat [matching u_core_reset_sync.*] $loads]]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 30 * $dbu}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
place_stack $reset_cells $x $y
puts [format "reset synchronizer: %d cells at %.1f %.1f um" [llength $reset_cells] [expr {$x / $dbu}] \
    [expr {$y / $dbu}]]

write_db $env(OUT_DB)
