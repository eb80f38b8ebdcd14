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
R03     4ff0c44   ECO                +0.371      0          +0.072    0           0          64.9%       memories clocked 0.86 to 0.90 ns early
R04     4ff0c44   whole sign-off     +0.130      0          +0.057    0           0          64.9%       failed structure, crossings, record
R05     d2beefd   whole sign-off     -0.023      -0.046     +0.075    0           0          65.0%       failed slack only, listed in pending
R06     a3ce525   partial sign-off   +0.275      0          +0.114    4           0          66.4%       parasitics at sign-off's corners, floorplan for global route
R07     302407b   whole sign-off     +0.275      0          +0.114    4           0          66.4%       release 1.0, open on the ticks run's hop latency
R08     0383dd7   whole sign-off     +0.277      0          +0.093    0           0          66.7%       PASS; own checks: utilization 63.12%
R09     1fd554f   whole sign-off     +0.243      0          +0.118    2           0          66.5%       release 1.1, SIGNOFF PASS
R10     5087da1   power check        n/a         n/a        n/a       n/a         n/a        n/a         idle power 5.70% own, 6.01% by sign-off
R11     1f74c4a   ECO, sign-off      +0.243      0          +0.118    2           0          66.5%       release 1.2 (strobe ECO), SIGNOFF PASS
R12     d5d385d   power table        n/a         n/a        n/a       n/a         n/a        n/a         dwell power by unit, correlator 80.1%
R13     3fcf8f3   trial sign-off     +0.145      0          +0.109    2           0          1.582 mm2   levers: lanes, sink buffers; 169.9 mW
R14     6eb64c2   whole sign-off     +0.145      0          +0.109    2           0          1.608 mm2   release 1.3, SIGNOFF PASS, 169.9 mW
R15     9037afb   detailed route     +0.078      0          -0.049    0           0          65.8%       release 2.0's outline, spares, overflow
R16     9037afb   whole sign-off     +0.254      0          +0.112    0           0          1.615 mm2   release 2.0, SIGNOFF PASS, 169.65 mW
R17     5ae14b3   release sign-off   +0.254      0          +0.112    0           0          1.615 mm2   release 2.0 clean, --release 31 passed
R18     abd3ecc   whole sign-off     +0.254      0          +0.112    0           0          1.615 mm2   release 2.1 ECO, SIGNOFF PASS, 9 nets
R19     041d813   make signoff       +0.254      0          +0.112    0           0          1.615 mm2   five releases --release, 184.4 min
R20     3a7335f   whole sign-off     +0.214      0          +0.115    0           0          1.612 mm2   release 2.2, SIGNOFF PASS, 169.39 mW
R21     e72f370   release sign-off   +0.214      0          +0.115    0           0          1.612 mm2   release 2.2 clean, --release 31 passed
R22     59c18b4   parasitics         n/a         n/a        n/a       n/a         n/a        n/a         clock crossing slacks of R16, R18
======  ========  =================  ==========  =========  ========  ==========  =========  ==========  ======================================
