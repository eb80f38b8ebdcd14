# read_scaled_spef SPEF SCALE COPY: a copy of the extracted wires with the corner's factor in its
# capacitance unit, written to COPY (beside the check's report, since the layout's folder may be shared),
# then read
proc read_scaled_spef {spef scale copy} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp {\n\*C_UNIT ([0-9.eE+-]+) ([A-Z]+)} $text -> unit_value unit]} {
        error "$spef has no capacitance unit"
    }
    regsub {\n\*C_UNIT [^\n]*} $text "\n*C_UNIT [expr {$unit_value * $scale}] $unit" text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_spef $copy
}
