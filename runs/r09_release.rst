=====================================
R09: release run of release 1.1
=====================================

R09 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
1fd554f, with an empty HOME: the flow from synthesis on 8 threads (4
minutes), the whole sign-off with ``--record`` (about 32 minutes), which wrote
``runs/signoff.csv``, and the project's own checks, 50 minutes in all. The
final DEF equals, byte for byte, that of the work tree's build of the same
commit.

Verdict
=======

The run ends in SIGNOFF PASS. The last lines of the run::

    PASS  rtl          7 of 7 items passed, 1805 s
    PASS  mutants      2 of 2 items passed, 1842 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS godollo_bhs: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

``lock`` is not applicable in the clone, which has no locked folder beside it.
``record`` wrote the figures and did not compare them. After the figures were
committed, ``signoff run --release`` in the work tree, on the same layout (its
final DEF equal to the clone's), passed the release bars::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS godollo_bhs: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

with ``lock`` compared and passed there.

A later commit writes the predictor's three carry-save sums through one shared
stage function. Its synthesized netlist equals R09's byte for byte, so R09's
layout and figures stand for it; the bench, coverage and mutants were run
again on it and gave the same results and survivors. ``signoff/pending``
lists one row of the project's own, ``route-overflow`` (2 tracks on 2 gcell
edges after global route, R08 record), which no sign-off check reads.

Figures
=======

========================================  ==============  ==============  ====================
Figure                                    R07             R09             Specification
========================================  ==============  ==============  ====================
setup slack, slow corner, func            +0.275 ns       +0.243 ns       at least 0
setup slack, slow corner, shift           +34.74 ns       +34.75 ns       at least 0
hold slack, fast corner, func and shift   +0.114 ns       +0.118 ns       at least 0
router violations, DRC markers            0, 0            0, 0            0
LVS                                       clean           clean           clean
static IR drop                            0.10%           0.11%           at most 2%
clock slew                                83 ps           80 ps           at most 150 ps
power, workload window                    234.4 mW        234.8 mW
synthesized cells, flops                  94,308, 15,609  94,892, 15,609  at most 315,000 cells
starting utilization (own check)          62.86%          62.96%          62% +- 1 point
utilization of the core                   66.4%           66.5%
die area                                  4,028,962 um2   4,028,962 um2   at most 4,029,000 um2
global-route overflow                     4 tracks        2 tracks        none
coverage, lines and branches              not measured    99.68%, 99.43%  at least 90%
mutants, all and control                  not measured    28 of 30,       at least 26 and 14
                                                          18 of 20
========================================  ==============  ==============  ====================

Latency
=======

The FIGURE lines of the bench on the RTL and of the gate-level runs on both
netlists agree::

    workload (RTL, synthesized and final netlist):
    FIGURE header_latency_cycles 7
    FIGURE hop_latency_cycles 0
    FIGURE samples_per_cycle 2.0000

    ticks (RTL, synthesized and final netlist):
    FIGURE header_latency_cycles 7
    FIGURE hop_latency_cycles 1

The hop latency is 0 in every run but ticks, whose 1 cycle is an entry 0 after
an early tick (R08 record).

Power
=====

The project's own check, on the final netlist with its extracted wires at the
typical corner, over the workload run's sustained dwell (2,425 to 24,075 ns)
and dark interval (24,700 to 43,450 ns):

================  ==========  ===========  =========  ===========  ========
Window            Internal    Switching    Leakage    Cells        Memories
================  ==========  ===========  =========  ===========  ========
sustained dwell   128.6 mW    63.4 mW      0.02 mW    192.0 mW     8.1 mW
dark interval     7.1 mW      3.8 mW       0.02 mW    10.9 mW      0.5 mW
================  ==========  ===========  =========  ===========  ========

The dark interval takes 5.70% of the dwell's standard-cell power, against the
limit of 15%. Sign-off's power check gives 234.8 mW for the dwell window, of
which 8.1 mW in the memories, internal 172.7 mW, switching 62.1 mW and clock
network 37.7 mW; it agrees with the own check on switching power and differs on
internal power, as in R07.

Project's own checks
====================

``make own-checks``, part of ``make signoff``, on the R09 layout in the clone:

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
floorplan and scan targets             all met (starting utilization 62.96%); the bad
                                       layout refused
routing gate                           10 passed, global-route overflow listed in pending
equivalence of the final netlist       proved equal to the RTL in 517 s on 8 threads
idle power                             5.70% of the dwell; swapped windows refused
four-state reset, RTL and final        16 of 16 ports known after reset on each
netlist
scan shift, final netlist              all 16 chains; a broken chain refused
=====================================  ===================================================
