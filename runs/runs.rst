====
Runs
====

Each row is one run of the flow that decided something. The records beside
this table give the paths, the diagnosis and what followed.

======  ========  =================  ==========  =========  ========  ==========  =========  ==========  ======================================
Run     Commit    Stage reached      WNS (ns)    TNS (ns)   Hold      Overflow    DRC        Area        Record
======  ========  =================  ==========  =========  ========  ==========  =========  ==========  ======================================
R01     6c71013   synthesis          n/a         n/a        n/a       n/a         n/a        1.543 mm2   lane count set to 3
R02     6c71013   detailed place     -0.086      -0.086     -0.638    n/a         n/a        63.8%       SRAM read path left to the clock tree
======  ========  =================  ==========  =========  ========  ==========  =========  ==========  ======================================
