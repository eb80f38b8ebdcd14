=====================================
R18: release 2.1, metal-only ECO
=====================================

R18 is release 2.1's ECO on release 2.0's final routed database and its whole
sign-off, in the work tree at commit abd3ecc:

- ``make v21-final`` applied ``eco/v21_*.patch`` to release 1.3's patched copy,
  synthesized it for the equivalence checks (36 s), ran the ECO stage
  ``flow/v21_eco.tcl`` on ``build/v2/final/final.odb`` (34 s) and wrote the
  final views; final DEF sha256 dbfd088f;
- ``make v21-signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off of
  ``signoff/godollo_bhs_v21.toml`` in 43.1 minutes;
- ``make v21-own-checks``, ``make v21-signoff-dark v21-idle-power-signoff`` and
  ``make v21-fix-timing`` on the same layout.

A clean clone of commit 33f5693 rebuilt release 2.0's final DEF byte for byte
(81b9205a, R16's) from synthesis, and release 2.1's (dbfd088f) from it, in
8.1 minutes.

The fix
=======

``held != 4`` is one net in release 2.0's netlist (``_001519_``), loaded by
the push gate, by the ``FIFO_OVERFLOW`` event gate through a buffer, and by
``FIFO_LEVEL``'s read path. The fix builds ``fifo_room = (held != 4) |
(desc_valid_q & desc_ready)`` in the peak detector's spare AND-OR gate and
moves only the push gate and the event gate onto it (specification, Release
2.1).

=========================================  ==============  ==============  =====================================
Form                                       Nets routed     Setup from      Result
                                           again           ``desc_ready``
                                                           (flow, slow)
=========================================  ==============  ==============  =====================================
AND-OR gate drives both loads              6               +0.147 ns       the 600 um wire to the event gate put
                                                                           0.113 pF on the gate (0.825 ns)
AND-OR gate, inverter pair to the event    9               +0.640 ns       released
gate
the same, router's top layer Metal4        9, and 11,777   -0.568 ns       every net on Metal5 ripped up and
                                           violations                      rerouted: dropped
the same, global route held to Metal4      9               +0.619 ns       guides on Metal1 to Metal4, but the
(layer range, Metal5 capacity removed)                                     detailed routes of six nets still
                                                                           use Metal5: dropped
=========================================  ==============  ==============  =====================================

Only the 9 nets were routed again: the DEF comparison finds the same cells,
pins, special nets and blockages, and no other net changed::

    net u_peak_detector.fifo_room: 0 shapes gone, 39 new, on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    net u_peak_detector.fifo_room_event: 0 shapes gone, 33 new, on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    nets changed: 9
    layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    def_changes: 1 passed, 0 failed

The fix needs the masks of Metal1 to Metal5 and Via1 to Via4. TopMetal1,
TopVia1, TopMetal2, TopVia2 and the base layers keep release 2.0's, which
sign-off's frozen table confirms.

Sign-off
========

The run ended in SIGNOFF PASS with 30 checks passed::

    PASS  frozen       8 of 8 items passed, 860 s
    PASS  power        4 of 4 items passed, 1444 s
    PASS  gatesim      24 of 24 items passed, 1801 s
    PASS  drc          3 of 3 items passed, 2019 s
    PASS  mutants      2 of 2 items passed, 2205 s
    PASS  rtl          7 of 7 items passed, 2549 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS godollo_bhs_v21: 30 passed; not applicable: rebuilt, levels, faults, record

    frozen | base_layers, clock_tree, pins, outline | 0 changes
    frozen | layer/TopMetal1, TopVia1, TopMetal2, TopVia2 | 0 changes
    goals | cells_added, cells_removed, cells_resized, cells_moved | 0 (at most 0)
    goals | nets_rerouted | 9 (at most 9)
    goals | die_area_um2 | 3.5596e+06 (at most 3.56e+06)
    goals | power_mw | 169.65 (at most 170)

===================================  ==============  ==============
Figure                               Release 2.0     Release 2.1
                                     (R16)           (R18)
===================================  ==============  ==============
setup, slow corner, func             +0.254 ns       +0.254 ns
hold, fast corner                    +0.112 ns       +0.112 ns
setup from ``desc_ready``, slow      +0.743 ns       +0.577 ns
hold from ``desc_ready``, fast       +0.223 ns       +0.274 ns
hold through the fix's pins, fast    +0.424 ns       +0.395 ns
wire length                          4.4704 m        4.4716 m
dwell power, sign-off                169.65 mW       169.65 mW
IR drop                              0.106%          0.106%
clock slew, typical                  117.4 ps        117.4 ps
coverage, lines and branches         99.68, 99.44    99.68, 99.44
mutants, all and control             27/30, 19/20    27/30, 19/20
===================================  ==============  ==============

The ``desc_ready`` and fix rows come from ``make v21-fix-timing``, the
router's timer on each run's own parasitics, one corner a session; the worst
paths of the block are elsewhere, so sign-off's worst slacks are release
2.0's. The worst path from ``desc_ready`` after the fix ends at
``buffer_write_q[0]`` through the AND-OR gate, the push gate and the write
pointer's next state. The mutant survivors are release 2.0's (13, 25, 28 and
106). The bench ran ``+test=desc_hold +fifo`` on the RTL and, in gate
simulation, on both netlists from four starts each.

Own checks
==========

``make v21-own-checks`` passed: the vectors of release 2.1's model (7 cases
equal), the routing gate (10 of 10), the DEF comparison and its three bad
cases, the spare check with the three used spares (297 free, 80 tie nets) and
its bad case, the floorplan and scan targets with the used spares as logic and
refused without them, clock slew at 14,291 tree pins at slow and fast, equivalence of the final netlist
without the free spares against release 2.1's RTL (proved in 640 s beside the
sign-off run), reset 16 of 16, scan shift 16 of 16 and idle power 7.33% by the
own check (10.101 of 137.863 mW of the standard cells). Sign-off's dark run
gave 12.747 mW of standard cells against 161.552 mW in the dwell, 7.89%,
as release 2.0; it took 11.1 minutes and its largest process 1.3 GB.

Not run in R18: the ``--release`` bars (R19), and the hand-off views.
