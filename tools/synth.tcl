# words: output folder, top module, constraints, then the RTL files
lassign $argv out top sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries: standard cells first for the units, macros last
read_liberty {*}$env(SLOW_LIB_FILES)
read_liberty {*}$env(SLOW_MACRO_LIB_FILES)
read_lef -tech $env(TECH_LEF)
set_dont_use $env(DONT_USE_CELLS)

# registers stay as written, with their stored polarity, so that the lane's segment registers survive
# and equivalence can pair every register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the tool ties the inferred gates' test enable low; the scan step moves it onto scan_en
set_clock_gating -cells $env(CLOCK_GATE_CELL)

read_rtl -top $top {*}$sources

# the constraints are read without their path exceptions and the register pins that these name. With
# either in place the tool infers no clock gate anywhere in this design (SEQ-011 "no enable can be
# taken"), and the exceptions only bound the resets' arrival, which matters to the layout alone.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_(max_delay|false_path|multicycle_path) .*$} $text {} text
regsub -all -line {^set \w+ \[get_pins .*$} $text {} text
set file [open $out/synthesis.sdc w]
puts -nonewline $file $text
close $file
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $out/synthesis.sdc

synthesize -seed 0 -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt

# summary, with every flop counted at its scan twin's area as the floorplan does
set cells 0
set flops 0
set area 0.0
set scan_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[dict exists $env(SCAN_TWINS) $master]} {
        incr flops
        set cell_area [get_property [get_lib_cell [dict get $env(SCAN_TWINS) $master]] area]
    }
    set scan_area [expr {$scan_area + $cell_area}]
}
set summary [open $out/summary.txt w]
foreach {name value} [list cells $cells flops $flops cell_area_um2 [format %.1f $area] \
        scan_cell_area_um2 [format %.1f $scan_area] macro_area_um2 [format %.1f $macro_area]] {
    puts $summary "$name $value"
    puts [format "synthesis: %-20s %s" $name $value]
}
close $summary
