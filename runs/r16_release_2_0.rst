=====================================
R16: release 2.0, whole sign-off
=====================================

R16 is release 2.0's layout and its whole sign-off, in the work tree at
commit 9037afb (the later commits of that session change documents, tools
notes and ``make signoff`` only):

- ``make v2-final`` built release 2.0 from synthesis with the settings of the
  R15 record, in 3.7 minutes on 6 threads; final DEF sha256 81b9205a;
- ``make v2-signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off of
  ``signoff/godollo_bhs_v2.toml`` in 48.1 minutes, with ``make v2-own-checks``
  beside it;
- ``make v2-signoff-dark v2-idle-power-signoff`` after it.

Sign-off
========

The run ended in SIGNOFF PASS with 30 checks passed, the goals on die area
and power and release 1.3's pin order (frozen) among them::

    PASS  frozen       1 of 1 items passed, 958 s
    PASS  power        4 of 4 items passed, 1574 s
    PASS  routing      6 of 6 items passed, 1985 s
    PASS  mutants      2 of 2 items passed, 2434 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS godollo_bhs_v2: 30 passed; not applicable: rebuilt, levels, faults, record

    goals | die_area_um2 | pass | 3.5596e+06 (at most 3.56e+06)
    goals | power_mw | pass | 169.65 (at most 170)
    frozen | pin_order | pass | 0 changes

``--record`` wrote the figures to ``runs/signoff.csv`` without comparing them.
Structure, equivalence, rtl, gate simulation, crossings and the electrical
checks passed with the 300 spare cells in the netlist, and no entry names
them.

===========================  ============  ============
Figure                       Release 1.3   Release 2.0
                             (R14)         (R16)
===========================  ============  ============
die                          4,028,962     3,559,581
                             um2           um2
starting utilization         54.43%        61.78%
utilization after layout     57.65%        65.63%
placed cells                 98,740        99,340
cell area                    1.608 mm2     1.615 mm2
signal wire length           4.554 m       4.470 m
setup, slow corner           +0.145 ns     +0.254 ns
hold, fast corner            +0.109 ns     +0.112 ns
clock slew, typical          102.3 ps      117.4 ps
IR drop                      0.084%        0.106%
dwell power, sign-off        169.9 mW      169.65 mW
coverage, lines, branches    99.68, 99.44  99.68, 99.44
mutants, all and control     27/30, 19/20  27/30, 19/20
===========================  ============  ============

The mutant survivors are release 1.3's (13, 25, 28 and 106), since the RTL
and bench are the same.

Power
=====

``make power-table`` on the final netlist and SPEF, with R16's sign-off run
beside it (``POWER_TABLE_SPARES='spare_*'``, which leaves the 20 spare
registers out of the registers' table), gives the dwell by group in both
engines, against release 1.3 (R14):

==============  ============  ============  ============  ============
Group           Sign-off,     Sign-off,     Own check,    Own check,
                release 1.3   release 2.0   release 1.3   release 2.0
==============  ============  ============  ============  ============
registers       93.616        93.636        69.380        69.409
clock network   26.005        25.718        26.622        26.318
combinational   42.180        42.198        42.107        42.135
memories        8.098         8.098         8.098         8.098
total (mW)      169.899       169.649       146.207       145.960
==============  ============  ============  ============  ============

The clock network takes 0.29 mW less (0.30 mW by the own check), from a tree
over a smaller die; the registers and the combinational logic stay within
0.03 mW. The signal wires are 1.9% shorter (4.470 against 4.554 m), and the
layout holds 600 more placed cells (300 of them spares), so the dwell saves
only 0.25 mW, and the goal of 170.0 mW is met by 0.35 mW. No power lever was
tried.

Own checks
==========

``make v2-own-checks`` passed on the same layout:

===============================  ==========================================================
Check                            Result
===============================  ==========================================================
floorplan and scan targets       utilization 61.78% (62 +- 1), core 2256.48 x 1504.44 um,
                                 16 chains, 300 spare cells named ``spare_*``, every
                                 spare input on a spare tie, none on a chain
routing gate                     10 passed, no pending entry: no overflow, no router
                                 violation, no negative slack after the ECO stage
spares                           20 groups, 300 cells (4,100 um2), 20 registers, 80 ties;
                                 list written
equivalence                      final netlist without the spares proved equal to the RTL
                                 in 362 s
four-state reset                 16 of 16 on the RTL and on the final netlist
scan shift                       16 of 16 chains shifted
clock slew                       14,291 tree pins, worst 280.9 ps at slow and 168.5 ps at
                                 fast (750 ps limit), 20 spare clock pins left out
idle power, own                  7.33% (10.101 of 137.862 mW)
idle power, sign-off              7.89% (12.746 of 161.552 mW, standard cells)
===============================  ==========================================================

Every bad-input target of these checks refused its case. The lane comparison
(5 seeds equal) and the load-spacing assertion's bad cases, which
``v2-own-checks`` runs since a later commit, passed on the same RTL in a
separate call.

Memory outputs
==============

Sign-off's electrical check reads the largest memory output load at the slow
corner on ``A_DOUT[2]`` of beam state memory 1, 23.22 fF against 64 fF. The
flow's extraction gives 23.41 fF there (``make memory-loads``).
