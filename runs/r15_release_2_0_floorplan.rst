=============================================
R15: release 2.0's floorplan and global route
=============================================

R15 is the set of layouts that fixed release 2.0's outline, spare cells and
placement settings. Each was built from synthesis to detailed routing with
release 1.3's RTL (83,275 cells, 11,791 flops) and 6 threads, at placement
seed 1 unless stated. The outline of every run is the one that 62% gives the
netlist: core 2256.48 x 1504.44 um, die 2296.80 x 1549.80 um, starting
utilization 61.78%.

First layouts
=============

The first layout (a) had no spare cells. Its placement picture shows the
middle band filled evenly, and its congestion map the densest wiring where the
gap's wires leave its north mouth and turn east over the east beam state
memory. A count of cell area in 36 um windows of a later placement put the
densest windows, near 100%, at the same mouth, in the west of the band and
along the channel. Global
route ended without overflow, and detailed routing met setup (+0.096 ns)
and hold.

With the spare cells (c), which change nothing near the gap, global route left
one track over on two edges::

    violation type: Horizontal congestion
        comment: capacity:27 usage:26 congestion:1
        bbox = (1288.8000, 424.8000) - (1296.0000, 432.0000)
    violation type: Vertical congestion
        comment: capacity:11 usage:12 congestion:1
        bbox = (396.0000, 1216.8000) - (403.2000, 1224.0000)

The first is the halo corner of the east beam state memory at the gap's north
mouth, the place of release 1.1's listed overflow. Its nets are the
beam-state unit's history, state read and retention registers and two clock
nets. The second lies in a cluster of small gates in the west of the band. A
first form of the spare cells left the register's clock pin unconnected; the
floorplan check found it, and the clock pin is now tied like the others.

Attempts
========

=====  ====================================================  ========  ============  ===========
Run    Change against (c)                                    Overflow  DR setup      DR hold
                                                                       (slow, ns)    (fast, ns)
=====  ====================================================  ========  ============  ===========
a      no spare cells                                        0         +0.096        +0.053
c      spare cells                                           2         +0.056        +0.017
A      region adjustment 0.15 on Metal2 and Metal3 over      1         n/a           n/a
       the memories' halos
B      north-mouth screen 200 x 172.8 um                     5         n/a           n/a
C      gap 240 um                                            2         n/a           n/a
D1     A, placement aimed at 90% of the capacity             0         -0.021        +0.049
D2     D1 at placement seed 2                                60        -0.352        +0.032
H1     placement at 90%, ``SETUP_MARGIN`` 0.2                1         +0.136        +0.047
H2     placement at 80%, ``SETUP_MARGIN`` 0.2                0         -0.041        -0.086
H3     H1 with a gap of 360 um                               1         +0.189        +0.042
I1     placement at 85%, ``SETUP_MARGIN`` 0.2                2         +0.143        +0.046
I2     placement at 80%, ``SETUP_MARGIN`` 0.3,               0         +0.078        -0.049
       ``HOLD_MARGIN`` 0.08
I3     placement at 80%, ``SETUP_MARGIN`` 0.2,               3         -0.067        -0.056
       ``HOLD_MARGIN`` 0.08
=====  ====================================================  ========  ============  ===========

A was meant to raise the capacity over the halos, which hold no cell pins.
A scratch route showed that the router's region adjustment only takes
capacity away (a region adjustment of 0 left a stressed route's report
unchanged), so A cut the halos' capacity by a further 15%. The mouth's edge
cleared because the wires turned above the halo instead, which is no fix of
the cause, and the setting was dropped. B's larger screen pushed the band's
cells into fewer gcells and overflowed inside it. C's narrower gap moved the
same overflow with the memory's corner. H1's last edge (1339.2, 532.8 um),
just above the north mouth's screen, lies on a column of the TopMetal1 straps'
via stacks, where a gcell keeps 9 vertical tracks, and H3's wider gap left one
edge over at its own north mouth.

D2 shows how much the channel's traffic depends on the placement: at seed 2
the retention loop's registers (``dot_q``) and history data
(``history_data_0_q``) sat in the channel below the gap, and 60 edges at the
gap's south mouth were over. The placer's routability aim is the lever that
acts on every such cluster, so it was kept, and the margins were raised to
win back the timing that the spread cost.

Result
======

I2 is release 2.0's setting: placement aimed at 80% of the routing capacity,
``SETUP_MARGIN`` 0.3 ns and ``HOLD_MARGIN`` 0.08 ns. Global route ends without
overflow, and detailed routing meets setup (+0.078 ns) and hold (+0.066 ns) at
the slow corner. At the fast corner 20 input ports' hold ends at -0.049 ns
(``in_data`` into the front end's sample registers, whose clock comes 0.2 ns
after the tree's mean), which the ECO stage repairs: after it, setup is
+0.266 ns and hold +0.110 ns. The routing gate therefore reads the database
after the ECO stage, with no pending entry.

After R16, the released settings were run once more at placement seed 2 as
a probe, to global route and detailed routing: 22 edges were over, 21 of them
in the channel at the gap's south mouth under the east beam state memory's
west corner (x 1173 to 1296 um, y 237 to 302 um), and detailed routing ended
at -0.206 ns. The south mouth is therefore the layout's weak place for other
placements, as the north mouth was for release 1.1. A density screen at the
south mouth, like the north one, is the next step for a later layout; it was
not tried, because it would change the signed-off layout. No attempt moved
the beam state memories off centre.
