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
