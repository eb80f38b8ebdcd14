==================================================
R08: hop latency, global route and the outline
==================================================

R08 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
0383dd7, with an empty HOME. It was the first whole run after the 96-cycle
skip rule (SR-8) and ended in SIGNOFF PASS, but the project's own checks
stopped at the floorplan targets, so it did not become the release run. Its
recorded figures were not committed. Sign-off read +0.277 ns of setup at the
slow corner and +0.093 ns of hold at the fast corner.

Hop latency
===========

R07's ticks run measured 9 cycles against 5::

    fail run/test=ticks: BENCH FAIL ticks: 1 mismatches, after: MISMATCH core
    cycle 86629: hop 18: beam 17 opens at cycle 10265, in force from input
    cycle 10274, latency 9 above 5

Three entries with one start, each cut short by the window before it to 3, 2
and 4 cycles, came due faster than one fetch in 9 cycles. A window that short
cannot hold a header, which is why an entry shorter than 96 cycles was
already a plan error. The specification now skips, as a plan error, an entry
whose window would stay open for fewer than 96 cycles, counted from the later
of the cycle in which it is tested and the end of the window still open. Every
dwell then stays open for 96 cycles, so the entry after it is ready in time,
and up to ten skipped entries in a row fit into one dwell.

The predictor adds the open window's remaining cycles to the next count in the
skip test (commit 63a50cc). The reference model followed from the
specification's text, and the ticks case gained the 96/95-cycle boundary and
ten skipped entries in a row. All twelve runs pass on the RTL, and on both
netlists in R08's gate-level simulation (24 of 24):

=====================================  ==============  ==============
Figure                                 R07             R08
=====================================  ==============  ==============
hop latency, ticks run                 9 cycles        1 cycle
hop latency, every other run           0               0
coverage, lines and branches           not measured    99.68%, 99.43%
mutants, all and control               not measured    28 of 30, 18 of 20
=====================================  ==============  ==============

The 1 cycle is an entry 0 after an early tick, which opens in the cycle after
the tick acts.

Global route
============

With the RTL of 63a50cc, global route left 6 tracks over on 6 edges, all at
the north mouth of the gap between the beam state memories, where the gap's
wires turn east over the west end of beam state memory 1's pin edge (one track
each, at capacities of 9 to 26). The middle band's cells fill that corner up to
the halo. A partial blockage at the gap's density of 40%, from the gap's east
strip to 100 um past the memory's west edge and 86.4 um deep above its halo,
removed every over-full edge:

====  ===============================================  ========  ==========  =========
Run   Layout                                           Overflow  GR setup    ECO setup
====  ===============================================  ========  ==========  =========
s8    RTL of 63a50cc, R07 floorplan                    6         +0.241      +0.155
v16   s8 with the mouth corner at 40%, 86.4 um deep    0         -0.154      +0.192
v17   s8 with it at 55%, 150 x 115.2 um                4         +0.066      n/a
====  ===============================================  ========  ==========  =========

v16 became the flow (commit cb8ae01), and R08 was built from it: no over-full
edge, no router violation. The router writes no congestion report when no
edge is over, so the stage now writes an empty one for the routing gate.

Starting utilization
====================

R08's own checks stopped at the first one::

    FAIL  starting utilization 63.12% (target 62 +- 1 point)

The outline is frozen (424 rows of 5,009 sites), and the skip rule's two
four-input sums and its 25-bit biased count register added 826 cells and
9,891 um2 at scan area. Commit 9497895 selects the close form and the count
before one five-input sum, with the 95 cycles as a constant operand, and
drops the register. The function is the same, and the twelve runs pass on the
same vectors; no formal proof of the two RTL versions against each other was
run, and the final netlist's equivalence with the new RTL is part of the own
checks of R09.

=========================  ==========  ==========  ==========
Synthesis                  R07         R08         9497895
=========================  ==========  ==========  ==========
cells                      94,308      95,134      94,892
flops                      15,609      15,634      15,609
scan area (um2)            1,809,316   1,819,207   1,812,841
starting utilization       62.86%      63.12%      62.96%
=========================  ==========  ==========  ==========

With the smaller netlist the placement moved, and global route left 2 tracks
on 2 edges: one above the blockage, in the gap's east strip, and one in the
correlator's middle band.

====  ===============================================  ========  ==========  =========
Run   Layout on the RTL of 9497895                     Overflow  GR setup    ECO setup
====  ===============================================  ========  ==========  =========
s9    v16's floorplan                                  2         n/a         +0.193
v18   s9 with the region 144 um deep                   1         +0.071      +0.102
v19   v18 with it 150 um wide                          1         +0.009      n/a
v20   v18 with 100 router rounds                       1         +0.071      n/a
v21   v18 with 200 router rounds                       1         +0.071      n/a
====  ===============================================  ========  ==========  =========

v18's one track sat in lane 0 of the correlator, at a gcell edge of capacity
11, and the flow of v18 missed hold by 0.025 ns after detailed routing, before
the ECO, which the routing gate fails. s9 kept its 2 tracks with better slack
(hold +0.116 ns after the ECO, none missed before it), so it went to the
release run R09, and the 2 tracks stand in ``signoff/pending`` as
``route-overflow``. Free tracks remain on both edges, and detailed routing is
clean.
