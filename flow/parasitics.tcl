# wire values: the platform's, with the kit's via resistances per cut, which are ten times the platform's and
# set the tree's arrivals at sign-off
source $env(SETRC_TCL)
foreach {layer ohms} $env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
source $env(ESTIMATE_HOOK)

# extracted wires at each corner: sign-off scales the capacitance of the kit's extraction by a factor a corner,
# so the timer reads a copy of the file for each corner with that factor as its capacitance unit
proc read_extracted {spef} {
    global env
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} [list slow $env(SLOW_CAP_SCALE) fast $env(FAST_CAP_SCALE)] {
        set copy [file rootname $spef]_$corner.spef
        if {![regsub {\n\*C_UNIT [^\n]*} $text "\n*C_UNIT $scale PF" scaled]} {
            error "$spef has no capacitance unit"
        }
        set file [open $copy w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $copy
    }
}
