source flow/libraries.tcl
read_verilog $env(NETLIST)
link_design $env(TOP)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $env(SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# netlist area, with every flop at the area of the scan twin that replaces it
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $env(SCAN_TWINS) [$master getName]]} {
        incr flops
        set twin [[ord::get_db] findMaster [dict get $env(SCAN_TWINS) [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
}

# core at the starting utilization and a 3:2 outline, in whole rows and sites, unless the outline is frozen
if {$env(CORE_ROWS) ne ""} {
    set rows $env(CORE_ROWS)
    set sites $env(CORE_SITES)
} else {
    set core_target [expr {($scan_cell_area + $macro_area) / $env(CORE_UTILIZATION)}]
    set rows [expr {int(ceil(sqrt($core_target / $env(CORE_ASPECT)) / $row_height))}]
    set sites [expr {int(round($env(CORE_ASPECT) * $rows * $row_height / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]

# margin for the supply ring, in whole sites and rows so that the core's corner lies on both grids
set margin_x [expr {ceil($env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $env(TRACK_PITCH_X) -y_offset 0 -y_pitch $env(TRACK_PITCH_Y)
}
make_tracks TopMetal1

# sizes
set sizes [list \
    cells $cells \
    flops $flops \
    cell_area_um2 [format %.0f $cell_area] \
    scan_cell_area_um2 [format %.0f $scan_cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    utilization [format %.4f $utilization] \
    core_width_um [format %.2f $core_width] \
    core_height_um [format %.2f $core_height] \
    core_aspect [format %.4f [expr {$core_width / $core_height}]] \
    rows $rows \
    sites_per_row $sites \
    core_margin_x_um [format %.2f $margin_x] \
    core_margin_y_um [format %.2f $margin_y] \
    die_width_um [format %.2f $die_width] \
    die_height_um [format %.2f $die_height]]
set out [open $env(OUT_DIR)/floorplan_sizes.rst w]
foreach {name value} $sizes {
    puts [format "floorplan: %-20s %s" $name $value]
    puts $out ".. |$name| replace:: $value"
}
close $out

write_db $env(OUT_DB)
