source flow/libraries.tcl
read_db $env(IN_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set halo $env(MACRO_HALO)

# the memories by kind of macro, in index order
proc macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != 2} {
        error "expected two $master instances matching $pattern, found [llength $found]"
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
set plan [macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_plan_ram_*]
set state [macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_state_ram_*]
set capture [macros RM_IHPSG13_1P_256x48_c2_bm_bist *u_capture_ram_*]
set history [macros RM_IHPSG13_1P_256x32_c2_bm_bist *u_history_ram_*]

# a row of macros from x, a halo or the given gap apart, on the manufacturing grid
proc place_row {insts x y orientation {gap ""}} {
    global dbu halo
    if {$gap eq ""} { set gap $halo }
    foreach inst $insts {
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * 200) * $dbu / 200}] [expr {round($y * 200) * $dbu / 200}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
    }
}
proc width {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc height {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# north edge: hop plan from the west end, pins facing south
place_row $plan $core_lx [expr {$core_uy - [height [lindex $plan 0]]}] R0

# south edge: header capture, then history, mirrored so that the pins face north
place_row [concat $capture $history] $core_lx $core_ly MX

# beam state centred above the south row. The memories block every layer that runs north, so the gap between
# them is the channel's way to the middle band between its ends.
# The edges that face the gap and the pin edge lie on the global router's grid, because a gcell that a macro
# covers in part keeps only a share of its tracks, and the wires that turn into the gap and reach the pins
# pass exactly there.
set gcell $env(GCELL_SIZE)
set gap [expr {round($env(BEAM_STATE_GAP) / $gcell) * $gcell}]
set row_width [expr {[width [lindex $state 0]] + [width [lindex $state 1]] + $gap}]
set state_y [expr {$core_ly + [height [lindex $capture 0]] + $env(CHANNEL_WIDTH)}]
if {$env(BEAM_STATE_ORIENT) eq "MX"} {
    set top [expr {round(($state_y + [height [lindex $state 0]]) / $gcell) * $gcell}]
    set state_y [expr {$top - [height [lindex $state 0]]}]
} else {
    set state_y [expr {round($state_y / $gcell) * $gcell}]
}
set gap_x [expr {round((($core_lx + $core_ux - $row_width) / 2 + [width [lindex $state 0]]) / $gcell) * $gcell}]
place_row $state [expr {$gap_x - [width [lindex $state 0]]}] $state_y $env(BEAM_STATE_ORIENT) $gap

# the wires between the channel and the memories' far side run along the memories' sides in the gap, so a
# strip beside each halo there is kept free of cells
set corridor [expr {round($env(GAP_CORRIDOR) * $dbu)}]
set margin [expr {round($halo * $dbu)}]
set west [[lindex $state 0] getBBox]
set east [[lindex $state 1] getBBox]
foreach left [list [expr {[$west xMax] + $margin}] [expr {[$east xMin] - $margin - $corridor}]] {
    odb::dbBlockage_create $block $left [expr {[$west yMin] - $margin}] [expr {$left + $corridor}] \
        [expr {[$west yMax] + $margin}]
}

# cells between the corridors take the tracks that the wires through the gap need, so the placer fills that
# part only up to a density
set between [odb::dbBlockage_create $block [expr {[$west xMax] + $margin + $corridor}] \
    [expr {[$west yMin] - $margin}] [expr {[$east xMin] - $margin - $corridor}] [expr {[$west yMax] + $margin}]]
$between setMaxDensity $env(GAP_DENSITY)

# the gap's wires turn east out of its north mouth over the west end of the east memory's pin edge, where
# the middle band's cells left them one track short on a few edges, so that corner is filled to the
# gap's density too
set mouth [odb::dbBlockage_create $block [expr {[$east xMin] - $margin - $corridor}] [expr {[$east yMax] + $margin}] \
    [expr {[$east xMin] + round($env(MOUTH_WIDTH) * $dbu)}] [expr {[$east yMax] + $margin + round($env(MOUTH_DEPTH) * $dbu)}]]
$mouth setMaxDensity $env(GAP_DENSITY)

# keep-outs: no rows under the macros or in their halo, and a placement blockage over both. Rows stop one
# site short of the halo, so that no cell abuts it.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
cut_rows -halo_width_x [expr {$halo + $site_width}] -halo_width_y $halo
foreach inst [concat $plan $state $capture $history] {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] \
        [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
        [expr {min([$box yMax] + $margin, [$core yMax])}]
    puts [format "macros: %-45s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db $env(OUT_DB)
