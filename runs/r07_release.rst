===================================
R07: release run of release 1.0
===================================

R07 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
302407b, with an empty HOME: the flow from synthesis on 8 threads (6
minutes), the whole sign-off with ``--record`` (36 minutes), which wrote
``runs/signoff.csv``, and the project's own checks. The final DEF and netlist
equal, byte for byte, those of the work tree's build of the same flow, on which
a whole sign-off run just before gave the same figures.

The own checks stopped at first: in a clean clone ``make final`` times only the
ECO stage, and the routing gate found the detailed route's timing logs
missing. Commit c524831 has the gate build them, and ``make own-checks`` then
ran in the same clone on the same layout, without rebuilding it.

Verdict
=======

The run ends in SIGNOFF OPEN: every failure is listed in ``signoff/pending``.
The last lines of the run::

    PASS  drc          3 of 3 items passed, 2058 s
    PASS  rtl          7 of 7 items passed, 2242 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN godollo_bhs (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

Four checks are open, all on one testbench run::

    OPEN  bench        15 of 16 items passed
            fail run/test=ticks: BENCH FAIL ticks: 1 mismatches, after: MISMATCH core
            cycle 86629: hop 18: beam 17 opens at cycle 10265, in force from input
            cycle 10274, latency 9 above 5
    OPEN  gatesim      22 of 24 items passed (synth/test=ticks, final/test=ticks)
    OPEN  coverage     1 of 2 items passed (the ticks run does not pass)
    OPEN  mutants      0 of 1 items passed (the ticks run does not pass)

``lock`` is not applicable in the clone, which has no locked folder beside it;
the work tree's runs compared the lock and passed it. ``signoff run --release``
was not run, since it applies only to a run that ends in SIGNOFF PASS.

Figures
=======

========================================  ==============  ====================
Figure                                    R07             Specification
========================================  ==============  ====================
setup slack, slow corner, func            +0.275 ns       at least 0
setup slack, slow corner, shift           +34.74 ns       at least 0
hold slack, fast corner, func and shift   +0.114 ns       at least 0
router violations, DRC markers            0, 0            0
LVS                                       clean           clean
static IR drop, VDD and VSS               0.10%, 0.10%    at most 2%
clock slew                                83 ps           at most 150 ps
power, workload window                    234.4 mW
synthesized cells, flops                  94,308, 15,609  at most 315,000 cells
utilization of the core                   66.4%
die area                                  4,028,962 um2   at most 4,029,000 um2
========================================  ==============  ====================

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
    FIGURE hop_latency_cycles 9
    hop latency 9 cycles at hop 18, opening at cycle 10265

The header latency is 7 of 9 cycles in every run. The hop latency is 0 in
every run but ticks, where three windows of 3, 2 and 4 cycles in a row outrun
the two held plan entries (R06 record, hop latency).

Power
=====

Idle and full-load power come from the workload run's sustained dwell (2,425 to
24,075 ns) and dark interval (24,700 to 43,450 ns), on the final routed netlist
with its extracted parasitics, at the typical corner (1.2 V, 25 C). The
project's own check simulates the netlist in the simulator, writes each
window's pin activity, and prices it in the router's power report:

================  ==========  ===========  =========  ===========  ========
Window            Internal    Switching    Leakage    Cells        Memories
================  ==========  ===========  =========  ===========  ========
sustained dwell   128.9 mW    62.5 mW      0.02 mW    191.5 mW     8.1 mW
dark interval     7.1 mW      3.6 mW       0.02 mW    10.7 mW      0.5 mW
================  ==========  ===========  =========  ===========  ========

The dark interval takes 5.61% of the dwell's standard-cell power, against the
limit of 15%. This ratio is the judgement: both windows come from one
simulation and one power engine, so they compare like with like.

Sign-off's power check prices the dwell window with OpenSTA on its own
simulation and extraction: 234.4 mW in all, of which 8.1 mW in the memories,
internal 173.2 mW, switching 61.2 mW, clock network 38.2 mW. The two agree on
switching power (61.2 against 62.5 mW) and differ on internal power, 165.1 mW
of cells in sign-off against 128.9 mW in the router's report, so the two
engines price the cells' internal energy differently from the same Liberty
tables. Where exactly they part was not traced. Sign-off has no dark-interval
figure, so its ratio was not formed.

Project's own checks
====================

``make own-checks`` in the clone at commit c524831, on the R07 layout:

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
floorplan and scan targets             all met; the bad layout refused
routing gate                           10 passed, global-route overflow listed in pending;
                                       its bad input refused
equivalence of the final netlist       proved equal to the RTL in 824 s on 8 threads
idle power                             5.61% of the dwell; swapped windows refused
four-state reset, RTL and final        16 of 16 ports known after reset on each
netlist
scan shift, final netlist              all 16 chains in 3,139 cycles at 50 ns; a broken
                                       chain refused
=====================================  ===================================================

Hand-off
========

``make handoff RUN=R07`` in the clone wrote the views and passed its checks
(LEF 15, ports 8 at each corner, budgets 23 at each corner); its manifest
names commit c524831 with the recorded ``runs/signoff.csv`` as a local change,
and the final DEF's checksum 8bc4abc0bca8. The integration notes take their
figures from it.
